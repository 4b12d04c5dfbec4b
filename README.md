# afb: AES3/MADI receive framer bank

`afb` is the receive framer bank of a digital mixing console's router card. It takes 32 AES3 lines
and two MADI (AES10) links, recovers their subframes in five recovery lanes and a MADI decoder,
checks parity and the channel-status CRC-8, and keeps the samples in three frame buffers that the
router crossbar reads one channel per cycle with a fixed latency of four cycles. Software controls it
through an AHB-Lite port on a 50 MHz fabric clock. It is built flat in IHP SG13G2 at 140 MHz, with
about 32,000 logic cells and nine kit SRAMs.

![afb layout](runs/afb_layout.png)

## Targets and results

Measured on the first full pass (RTL of commit 0f0bb07, routed and signed off as recorded in
`runs/route.rst`), unless the row names another run. The block is not signed off: that run's verdict
is SIGNOFF FAIL, and every miss stands in `signoff/pending`.

| target | limit | measured | met | run |
|---|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | WNS -1.506 ns, 384 endpoints | no | route |
| core clock after the tree, flow estimate | WNS no worse than -0.357 ns (trial) | +0.001 ns | yes | clock_tree |
| fabric clock | 20 ns, setup uncertainty 0.60 ns | met (shift and func) | yes | route |
| hold, fast corner (A stepping) | 0.04 ns uncertainty | -0.061 ns on 4 scan inputs | no | route |
| core-net max transition (A) | 1.2 ns | 295 pins over, worst 2.46 ns | no | route |
| clock-tree slew | 1.2 ns (150 ps at typical for signoff's clock check) | 0.232 ns worst; 614 ps typical on 5 pins | partly | route |
| hold buffers | under 8% of cell area | 5.12% | yes | route |
| router latency | at most 4 cycles | 4 | yes | bench `test=workload` |
| lane load | at most 50% | 43.75% | yes | bench `test=workload` |
| outline | about 2.2:1, 54% at start | core 2,207.5 x 997.9 um (2.21:1); 54% of synthesized area, 70.3% placed and routed | yes | route |
| size | about 32,000 cells, nine SRAMs | 32,050 logic cells, nine SRAMs | yes | route |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | routing check passed; no TopMetal2 shape | yes | route |
| static IR drop | 3% per rail | 0.08% (0.92 mV) | yes | route |
| DRC and LVS | clean | 0 DRC markers, LVS passed | yes | route |
| B stepping (hold 60 ps, transition 0.9 ns) | by ECO, at most 3% of instances | not started | no | |

## Status

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table and the integration
  notes are written. The RTL of every unit is at full size with five lanes.
- The testbench passes all eleven runs, with 97.1% line and 95.5% branch coverage and 26 of 30
  mutants caught (19 of 20 in control logic). Surviving mutants and why they survive are listed
  in `runs/mutants.rst`.
- Trial placement met its gate: slow-corner WNS +0.001 ns after the clock tree on the flow's
  estimates, against -0.357 ns allowed (`runs/clock_tree.rst`).
- The first full pass reached GDS and a whole sign-off run. Setup misses by 1.51 ns after
  extraction, because the flow repaired against wire estimates about a third under the extracted
  load; the slew and capacitance misses share that cause. Other open items: 17 clock buffers over
  the kit's fanout of 8, four hold misses on scan inputs, a merged register on a crossing
  (`u_regs.alive_q`), and the gate-level bench's all-ones start. The RTL is not frozen yet.
- The B-stepping ECO has not been started.

## Documents

- `doc/plan.rst`: the specification, with the derived sizes, lane schedule, timing budget,
  floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, resets and what happens where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to place the block.
- `runs/`: the run table and a record of each run that decided something.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD-flow-scripts with Yosys, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. Nothing from the PDK is copied into
the repository.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/afb.toml --only lock,design,bench,coverage,mutants`, the four-state
reset simulation, and the flow through global placement with its checks (`make ci-flow`: the
floorplan and scan targets, constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies, and `signoff run --early` on the placed database). Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, under `build/flow` |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run signoff/afb.toml` and the project's own checks |
| `make lane-standalone` | the recovery lane synthesized and timed alone |

`build/` is a scratch folder; nothing in it is committed.
