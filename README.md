# afb: AES3/MADI receive framer bank

`afb` is the receive framer bank of a digital mixing console's router card. It takes 32 AES3 lines
and two MADI (AES10) links, recovers their subframes in five recovery lanes and a MADI decoder,
checks parity and the channel-status CRC-8, and keeps the samples in three frame buffers that the
router crossbar reads one channel per cycle with a fixed latency of four cycles. Software controls it
through an AHB-Lite port on a 50 MHz fabric clock. It is built flat in IHP SG13G2 at 140 MHz, with
about 32,000 logic cells and nine kit SRAMs.

![afb layout](runs/afb_layout.png)

## Targets and results

Measured by `signoff run signoff/afb.toml --record` on the fourth run (`runs/closure.rst`), whose
verdict is SIGNOFF PASS, with the project's own checks passing. Its database was built by `make
signoff` in a clean clone of commit 36e8e9b through detailed routing, and by the route ECO and the
stages after it at commit 0e38cb2. The RTL is frozen at commit e86064c. A single `make signoff` of
the final commit has not been run: its placement (tie cells moved with the read registers) and its
clock-tree repair (the `rst_core_n` hold relation) differ from the signed-off database's.

| target | limit | measured | met |
|---|---|---|---|
| core clock, slow corner, 5% OCV | 7.142 ns, setup uncertainty 0.21 ns | WNS +0.171 ns | yes |
| fabric clock and shift mode | 20 ns and 40 ns | WNS +5.53 ns (shift, slow) | yes |
| hold, fast corner | 0.04 ns uncertainty | WNS +0.041 ns | yes |
| max transition | 1.2 ns, and each SRAM pin's own | passed | yes |
| clock pin slew at typical, port skew | 150 ps, 0.5 ns | passed | yes |
| hold buffers | under 8% of cell area | 911 cells, 1.56% | yes |
| router latency | at most 4 cycles | 4 | yes |
| lane load | at most 50% | 43.75% | yes |
| outline (goal at RTL freeze) | die 2,295,271 um2, 2.2:1 | core 2,216.16 x 1,001.70 um, 69.4% used after routing | yes |
| size | about 32,000 cells, nine SRAMs | 33,002 logic cells, nine SRAMs | yes |
| layers | signals Metal2 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | routing check passed, no TopMetal2 shape | yes |
| static IR drop | 3% per rail | 0.097% (1.16 mV) | yes |
| power, workload | | 57.6 mW (clock 20.3 mW) | |
| DRC and LVS | clean | 0 DRC markers, LVS passed | yes |
| bench | 90% lines and branches, mutants | 97.8% and 96.2%, 26 of 30 mutants (19 of 20 in control) | yes |
| B stepping (hold 60 ps, transition 0.9 ns) | by ECO, at most 3% of instances | not started | no |

## Status

- RTL is frozen at commit e86064c with the outline that 54% utilization at 2.2:1 gives
  (`doc/plan.rst`, RTL freeze). The die area is a goal of the sign-off configuration.
- The testbench passes all twelve runs at RTL and at gate level (from all zeros and all ones).
  Surviving mutants and why they survive are listed in `runs/mutants.rst`.
- The A stepping is signed off on the fourth run (`runs/signoff.csv`). The flow's wire RC is fitted
  to the sign-off extraction, a route ECO repairs on the extracted design, the SRAM clocks are taken
  early after the clock tree, and the SRAM read registers sit at their pins (`runs/closure.rst`).
- Open: one `make signoff` of the final commit from a clean checkout, the hand-off views (LEF,
  Liberty per corner, netlist, SPEF, SDC), the B-stepping ECO, and the weaknesses listed in
  `doc/design_review.rst`.

## Documents

- `doc/plan.rst`: the specification, with the derived sizes, lane schedule, timing budget,
  floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, resets and what happens where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to place the block.
- `runs/`: the run table, a record of each run that decided something, and `signoff.csv`, the
  figures of the recorded sign-off run.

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, under `build/flow`; `route` ends with the route ECO on extracted parasitics |
| `make signoff` | the whole flow from a clean checkout to GDS, then `signoff run signoff/afb.toml` and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); it took 109 minutes with `NUM_CORES=7` |
| `make rc-fit` | `flow/afb/rc.tcl` from a routed build and its sign-off extraction |
| `make own-cases` | each of the project's own checks on its bad input, where it must fail |
| `make lane-standalone` | the recovery lane synthesized and timed alone |

`build/` is a scratch folder; nothing in it is committed.
