# afb: AES3/MADI receive framer bank

`afb` is the receive framer bank of a digital mixing console's router card. It takes 32 AES3 lines
and two MADI (AES10) links, recovers their subframes in five recovery lanes and a MADI decoder,
checks parity and the channel-status CRC-8, and keeps the samples in three frame buffers that the
router crossbar reads one channel per cycle with a fixed latency of four cycles. Software controls it
through an AHB-Lite port on a 50 MHz fabric clock. It is built flat in IHP SG13G2 at 140 MHz, with
about 32,000 logic cells and nine kit SRAMs.

![afb layout](runs/afb_layout.png)

## Status

Neither stepping is signed off yet, and release 1.0 has not been made.

- A (hold uncertainty 40 ps, maximum transition 1.2 ns). The release build of commit ae6cf38, one
  `make signoff STEPPINGS=a` in a clean clone, built A to GDS and passed its own checks. Its sign-off
  step was refused (`--release` with `--record`), so `signoff run signoff/afb.toml --record` was run
  on its database from a clean clone of commit 75c22fb, which differs from ae6cf38 only in the
  records, the Makefile's sign-off step and scripts that the A build does not run:
  **SIGNOFF OPEN afb: 28 passed; open: electrical**. Eight pins remain over their slew limit at
  the slow corner, worst 1.182 ns against 0.595 ns on the lane 0 context SRAM's `A_BM[36]`
  (`signoff/pending`, `runs/release.rst`). `runs/signoff.csv` holds that run's figures.
- B (hold uncertainty 60 ps, maximum transition 0.9 ns). The ECO (`make b-eco`) on the fifth pass's
  A database changed 204 cells, 0.40% of the 50,467 standard cells against the 3% allowance. Its
  sign-off run passed `frozen`, `equiv` and hold at 60 ps, and failed slew (1.96 ns on one wire
  buffer's net), setup (-0.179 ns on 4 endpoints) and A's clock slew of that pass. The cause, the
  same blind spot of `repair_design`, and the next step are in `runs/release.rst`.

## Targets and results

A's figures are from the recording run on the release build's database, B's from `signoff run
signoff/afb_b.toml --release` on the B ECO of the fifth pass's database (`runs/release.rst`). Slack
is at the slow corner for setup and the fast corner for hold.

| target | A: limit | A: measured | B: limit | B: measured |
|---|---|---|---|---|
| setup, core clock, 5% OCV | 7.142 ns, uncertainty 0.21 ns | +0.322 ns | the same | -0.179 ns (4 endpoints) |
| shift mode | 40 ns | +5.23 ns | the same | passed |
| hold | uncertainty 0.04 ns | +0.035 ns | uncertainty 0.06 ns | passed in every mode and corner |
| max transition | 1.2 ns and each SRAM pin's own | open: 8 pins, worst 1.182 ns on an SRAM pin limited to 0.595 ns | 0.9 ns | 1.96 ns on one net (21 pins) |
| clock pin slew at typical | 150 ps | passed | 150 ps | 176 ps on 2 pins (the fifth pass's A) |
| hold buffers | under 8% of cell area | 1,195 cells, 2.01% | under 8% | 1,211 cells, 2.04% |
| changed cells | | | at most 3% of 50,467 | 204 (0.40%) |
| frozen tree, pins, outline, logic; macros and grid | | | unchanged from A | passed (`frozen`, `scripts/compare_frozen.tcl`) |
| equivalence with A | | | proved | passed |
| router latency | at most 4 cycles | 4 | the same | 4 |
| lane load | at most 50% | 43.75% | the same | 43.75% |
| outline | die 2,295,272 um2 | 2,295,271 um2, core 2,216.16 x 1,001.70 um | the same | the same |
| size | about 32,000 cells, nine SRAMs | 32,764 logic cells, 8,220 flops, nine SRAMs | | |
| layers | Metal2 to Metal5, grid to TopMetal1, no TopMetal2 | passed | the same | passed |
| static IR drop | 3% per rail | 0.085% (1.02 mV) | the same | passed |
| power, workload | | 58.3 mW (clock 20.8 mW) | | |
| decoupling | sized from the charge per clock edge | 400 pF, 13,407 cells | | unchanged |
| DRC and LVS | clean | 0 markers, LVS passed | clean | 0 markers, LVS passed |
| bench (own bench, as a release counts it) | 90% lines and branches, mutants 26 of 30 | 97.5%, 96.1%, 28 of 30 (18 of 20 in control) | the same | passed |
| scan shift, four-state reset | every chain, every flop | 8 chains, 8,220 flops, 0 wrong bits; passed | the same | 8 chains, 0 wrong bits |

## What is closed and what is open

Closed:
- MADI links are isolated: a malformed stream on one link costs the other no subframe at the full
  symbol rate (`doc/design_review.rst`, P2), and a queue overflow has a defined outcome, tested by a
  unit bench with a forced overflow (P3). `ahb_irq` after a fabric reset is exact and tested (P4).
- The flow repeats exactly: the thread count is pinned at 8 (`NUM_CORES` in the Makefile and
  `flow/afb/config.mk`), and two clean builds of the same flow inputs gave the same placement of
  all 63,847 instances.
- Decoupling: 400 pF of decoupling cells, sized from the charge per clock edge (`doc/plan.rst`,
  Decoupling).
- Clock skew is reported between flip-flops, and each SRAM by its intended clock advance; the area
  is broken down by cause (`doc/plan.rst`, Timing budget and Area by cause). The worst paths are in
  `runs/release.rst`, and the chip's power feed and the block's sensitivity to it in
  `doc/integration.rst`.
- Hand-off views (GDS, abstract LEF, netlists, SPEF and Liberty for each corner, standalone SDC for
  each mode and corner, pin order) build and read back (`make views`, `doc/integration.rst`).

Open:
- A's sign-off from one clean build. Commit b1679b5 makes the route ECO buffer each net whose
  extracted slew is over its limit; one ECO round with it on the fifth pass's database left no pin
  over its limit in the extracted report. One clean `make signoff SIGNOFF_ARGS=--record` of that
  commit, then `make signoff` (release runs), is the next step.
- B's slew and setup after the ECO, and its sign-off and release; the next attempt is described in
  `runs/release.rst`.
- Release 1.0: both steppings from one `make signoff`, with `signoff run --release` on both.
- The ``core_clk`` flip-flop skew is 1.55 ns at the slow corner, from the tree's structure
  (`doc/plan.rst`, Timing budget); timing closes with it, but it costs the worst hold paths their
  margin.
- The MADI logic is placed beside the checker and the frame buffers, not in the west strip that the
  floorplan gives it; the timing closes, but the plan's picture does not hold there.
- Survivors of the mutants that no top-level run can catch (`runs/mutants.rst`): the overflow
  logic's two control mutants are caught only by the unit bench, which the mutation run does not
  use.

## Documents

- `doc/plan.rst`: the specification, with the derived sizes, lane schedule, timing budget,
  floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, resets and what happens where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to place the block.
- `runs/`: the run table, a record of each run that decided something (`runs/release.rst` for the
  build reported above), the pin order of each stepping, and `signoff.csv`, the figures of the
  recorded sign-off run.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and
OpenROAD-flow-scripts with Yosys, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout with
its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. Nothing from the PDK is copied into
the repository.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/afb.toml --only lock,design,bench,coverage,mutants`, the four-state
reset simulation, the MADI unit bench (`make madi-unit`), and the flow through global placement with its checks (`make ci-flow`: the
floorplan and scan targets, constraints that match nothing, unconstrained endpoints, illegal macros,
unconnected supplies, and `signoff run --early` on the placed database). Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, under `build/flow`; `route` ends with the route ECO on extracted parasitics |
| `make signoff` | the release build from a clean checkout: A to GDS, A's sign-off run at the release bars beside A's views and own checks, then the B ECO, B's views, B's sign-off run and own checks (`STEPPINGS=a` for A alone; `SIGNOFF_ARGS=--record` makes the sign-off runs recording runs that renew `runs/signoff.csv`, since the command records only outside a release run); the fifth pass, A alone beside other runs, took about three hours |
| `make b-eco` | the B stepping's ECO on A's routed database, and its changed-cell count against the 3% allowance (fails when over) |
| `make views VIEW_VARIANT=base` or `b` | the hand-off views of A or B under `build/views/`, read back by `scripts/check_views.sh` |
| `make ir-half` | the static drop with the chip's TopMetal2 straps twice as far apart |
| `make area-breakdown`, `worst-paths`, `layout-picture` | the records of a built database: area by cause, the five worst paths, the layout pictures in `runs/` |
| `make madi-unit` | the MADI unit bench with a forced queue overflow, and its bad expectation |
| `make rc-fit` | `flow/afb/rc.tcl` from a routed build and its sign-off extraction |
| `make own-cases`, `views-cases` | each of the project's own checks on its bad input, where it must fail |
| `make lane-standalone` | the recovery lane synthesized and timed alone |

Every flow step runs eight threads (`NUM_CORES`, pinned), so that a rebuild repeats exactly.
`build/` is a scratch folder; nothing in it is committed.
