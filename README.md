# afb: AES3/MADI receive framer bank

`afb` is the receive framer bank of a digital mixing console's router card. It takes 32 AES3 lines
and two MADI (AES10) links, recovers their subframes in five recovery lanes and a MADI decoder,
checks parity and the channel-status CRC-8, and keeps the samples in three frame buffers that the
router crossbar reads one channel per cycle with a fixed latency of four cycles. Software controls it
through an AHB-Lite port on a 50 MHz fabric clock. It is built flat in IHP SG13G2 at 140 MHz, with
about 32,000 logic cells and nine kit SRAMs.

![afb layout](runs/afb_layout.png)

## Status

**Release 1.0 is commit 84d73d4.** One `make signoff` in a clean clone of that commit, with an empty
`build/` and an empty `HOME`, rebuilt A, the B ECO and both sets of views. It ran
`signoff run --release` on `signoff/afb.toml` and on `signoff/afb_b.toml`, and every own check of
both steppings. The build exited 0 after 3 hours 34 minutes (`runs/release.rst`, Release 1.0).

- **A is signed off**: `SIGNOFF PASS afb: 30 passed`.
- **B is signed off**: `SIGNOFF PASS afb_b: 31 passed`.
- **B's ECO changed 592 cells**: 1.17% of the 50,504 standard cells of A's database, against the 3%
  allowance (1,515 cells).

`signoff/pending` is empty.

**Release 1.1 is not built yet.** Main carries the work toward it since release 1.0: a balanced
clock tree with 8x and 4x buffers (`doc/plan.rst`, Clocking), 46 spare-cell groups (`doc/plan.rst`,
Spare cells; `runs/spare_cells.txt`), Liberty views built from the netlist with its SPEF and read
back against it at both ends of the load and slew range (`doc/integration.rst`), the MADI decoder's
place in the plan and the floorplan check, and the design review of the clock tree
(`doc/design_review.rst`, Clock tree). `runs/signoff.csv` now holds the figures of one database,
which release 1.1's build is to reproduce: A's from the recording build of beaba7a, and B's from a
recording run of the B half on that build's A database (`runs/release.rst`, Release 1.1). Against
release 1.0 (`runs/clock_tree.rst`, Release 1.1 against release 1.0):

| figure | release 1.0 | build of beaba7a | target |
|---|---|---|---|
| `core_clk` flip-flop skew, slow / fast | 1.553 / 0.916 ns | 1.213 / 0.698 ns | at most 0.50 ns slow: missed |
| `core_clk` latency, mean at the slow corner | 2.116 ns | 2.766 ns | |
| clock network power, workload, A / B | 20.80 / 20.82 mW | 18.91 / 18.94 mW (-9.1%) | at least 10% below: missed by 0.19 mW |
| total power, workload, A / B | 58.28 / 58.35 mW | 56.57 / 56.73 mW | below 58.28 mW: met |
| hold buffers, A / B | 1,194 / 1,317 | 1,288 / 1,656 | no more than release 1.0: missed |
| B's changed cells | 592 (1.17%) | 929 (1.74%) of 53,262 | at most 3% |
| spare-cell groups | none | 46 (552 spares, 138 ties, 0.91% of the cell area) | every core point within about 150 um |
| A's sign-off run | release run: SIGNOFF PASS, 30 passed | recording run: SIGNOFF PASS, 29 passed; setup +0.282 ns, hold +0.022 ns | |
| B's sign-off run | release run: SIGNOFF PASS, 31 passed | recording run: SIGNOFF PASS, 30 passed; setup +0.415 ns, hold +0.054 ns | |

The skew was 0.263 ns at the tree step and grew in routing on 23 clock nets that detour round the
SRAMs with two to five times their estimated wire. Each missed target is listed with its three
attempts and its cause in `runs/clock_tree.rst` (Release 1.1 against release 1.0); of those
attempts only the kept tree is in the flow. The next step is the release build: one `make signoff`
in a clean clone of the commit that holds the record, whose release runs compare their figures with
it.

## Targets and results

The figures are from the release sign-off runs of the build of 84d73d4, release 1.0 (`runs/release.rst`,
Release 1.0).
Slack is at the slow corner for setup and the fast corner for hold.

| target | A: limit | A: measured | B: limit | B: measured | run (build of 84d73d4) |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed | SIGNOFF PASS | **SIGNOFF PASS**, 31 passed | sign-off runs |
| setup, core clock, 5% OCV | 7.142 ns, uncertainty 0.21 ns | +0.356 ns | the same | +0.376 ns | sign-off: slack |
| shift mode | 40 ns | +5.23 ns | the same | +5.23 ns | sign-off: slack |
| hold | uncertainty 0.04 ns | +0.036 ns | uncertainty 0.06 ns | +0.055 ns | sign-off: slack |
| max transition | 1.2 ns and each SRAM pin's own | passed | 0.9 ns and each SRAM pin's own | passed | sign-off: electrical |
| clock pin slew at typical | 150 ps | passed | 150 ps | passed | sign-off: clocks |
| hold buffers | under 8% of cell area | 1,194 cells, 2.01% | under 8% | 1,317 cells, 2.21% | `scripts/layout_figures.sh` |
| changed cells | | | at most 3% of the start's standard cells | 592 of 50,504 (1.17%): 247 added, 108 resized, 237 moved | `make b-changes` |
| frozen tree, pins, outline, logic; macros and grid | | | unchanged from A | passed (`frozen`, `scripts/compare_frozen.tcl`) | sign-off: frozen; `scripts/compare_frozen.tcl` |
| equivalence with A | | | proved | passed | sign-off: equiv |
| router latency | at most 4 cycles | 4 | the same | 4 | sign-off: bench |
| lane load | at most 50% | 43.75% | the same | 43.75% | sign-off: bench |
| outline | die 2,295,272 um2 | 2,295,271 um2, core 2,216.16 x 1,001.70 um | the same | the same | sign-off: size |
| size | about 32,000 cells, nine SRAMs | 32,764 logic cells, 8,220 flops, nine SRAMs | | | sign-off: size, structure |
| layers | Metal2 to Metal5, grid to TopMetal1, no TopMetal2 | passed | the same | passed | sign-off: routing, grid |
| static IR drop | 3% per rail | 0.086% (1.03 mV) | the same | 0.087% (1.04 mV) | sign-off: ir |
| power, workload | | 58.28 mW (clock 20.80 mW) | | 58.35 mW (clock 20.82 mW) | sign-off: power |
| decoupling | sized from the charge per clock edge | 397.8 pF, 13,340 cells | | 13,057 cells (283 removed by the ECO) | A: `doc/plan.rst`, Power; B: `make b-changes` |
| DRC, antenna and LVS | clean | 0 markers, no antenna net, LVS passed | clean | 0 markers, no antenna net, LVS passed | sign-off: drc, antenna, lvs |
| bench (own bench, as a release counts it) | 90% lines and branches, mutants 26 of 30 | 97.5% lines and 96.1% branches by the own bench alone (98.4% and 97.2% with the MADI unit bench), 28 of 30 mutants (18 of 20 in control) | the same | passed | sign-off: coverage, mutants; with the MADI unit bench, `runs/mutants.rst` (RTL of 9c136a7) |
| scan shift, four-state reset | every chain, every flop | 8 chains, 8,220 flops, 0 wrong bits; passed | the same | 8 chains, 0 wrong bits (B's netlist); passed | `scripts/scan_shift.sh`, `scripts/four_state.sh` |

## What is closed and what is open

Closed:
- Release 1.0: A and B signed off at the release bars from one clean build of one commit, with
  every own check of both steppings passing: scan shift through all 8 chains, the four-state reset
  run, the layout figures, TopMetal2, the views' read-back, and for B the frozen compare and the
  changed-cell count. The slew that stayed open in every earlier build came from the route ECO's
  legalization, which put a resized flop 212 um from its logic. The ECOs now place their new,
  resized and moved cells themselves among the decoupling cells (`runs/release.rst`, Sixth pass).
- B's antenna net: the ECOs repeat antenna repair until `check_antennas` is clean. From the second
  pass on they put a diode beside its gate. `make` fails when any net is left (`runs/release.rst`,
  Release 1.0).
- The ECOs end on their own check: both run up to six rounds, and the stage fails when its own
  view still shows a pin over a slew, capacitance or fanout limit or a negative slack. B's first
  recording run for release 1.1 had stopped after three rounds with two pins at 1.038 and
  1.034 ns against 0.9 ns and failed sign-off on them; the second ended its sixth round clean
  (`runs/release.rst`, Release 1.1). `make own-cases` shows the check failing on a bad input.
- MADI links are isolated: a malformed stream on one link costs the other no subframe at the full
  symbol rate (`doc/design_review.rst`, P2), and a queue overflow has a defined outcome, tested by a
  unit bench with a forced overflow (P3). `ahb_irq` after a fabric reset is exact and tested (P4).
- The MADI decoder's place: the plan now puts it east of the context SRAMs with the checker that
  reads its queues, not in the west strip, since its 12 inputs cross the block more cheaply than
  its queues' 84 outputs would and its cells do not fit in the strip (`doc/plan.rst`, Floorplan).
  The floorplan check holds at least 90% of its flip-flops there (785 of 788 in release 1.0) and
  fails when they are moved into the west strip (`make check-cases`).
- The flow repeats exactly: the thread count is pinned at 8 (`NUM_CORES` in the Makefile and
  `flow/afb/config.mk`), and two clean builds of the same flow inputs gave the same placement of
  all 63,847 instances.
- Decoupling: 400 pF of decoupling cells, sized from the charge per clock edge, of which the ECOs
  take out what new cells need (`doc/plan.rst`, Power).
- Clock skew is reported between flip-flops, and each SRAM by its intended clock advance; the area
  is broken down by cause (`doc/plan.rst`, Timing budget and Area by cause). The worst paths are in
  `runs/release.rst`, and the chip's power feed and the block's sensitivity to it in
  `doc/integration.rst`.
- Hand-off views (GDS, abstract LEF, netlists, SPEF and Liberty for each corner, standalone SDC for
  each mode and corner, pin order) build and read back (`make views`, `doc/integration.rst`).

Open (each with its figure, its run and its record in `runs/weaknesses.rst`):
- The ``core_clk`` flip-flop skew is 1.553 ns for A and 1.560 ns for B at the slow corner, from the
  tree's structure, with 1.218 ns on the worst path (layout figures of release 1.0; `doc/plan.rst`,
  Timing budget). Timing closes with it, but it costs the worst hold paths their margin.
- The balanced tree misses three targets in the build of beaba7a, each after three attempts:
  1.213 ns of flip-flop skew at the slow corner against 0.50 ns, 18.91 mW of clock power against
  at most 18.72 mW, and 1,288 and 1,656 hold buffers for A and B against release 1.0's 1,194 and
  1,317 (`runs/clock_tree.rst`, Release 1.1 against release 1.0).
- The clock tree takes 20.80 of A's 58.28 mW and 20.82 of B's 58.35 mW on the workload, with
  ``sg13g2_buf_16`` for every buffer above the leaves (sign-off runs of release 1.0).
- Release 1.0's Liberty views are faster than the netlist: 2,803 to 2,939 of 6,228 values per corner
  for A, clock to output by up to 316.6 ps and setup by up to 442.6 ps at the slow corner (arc
  read-back on release 1.0's A views; B's not measured; `doc/integration.rst`, Timing views).
- The views model the functional mode only, so scan timing at the chip needs the netlist and the
  SPEF (release 1.0's views; not measured).
- The views' clock to output holds the late arc, so for hold at the outputs they are later than the
  netlist's earliest by up to 332.8 ps in release 1.0's A views and 91.3 ps in those of commit
  115a5f0 (arc read-back on release 1.0's database).
- Survivors of the mutants that no top-level run can catch (`runs/mutants.rst`): the overflow
  logic's two control mutants are caught only by the unit bench, which the mutation run does not
  use (28 of 30 and 18 of 20 in the sign-off runs of release 1.0).
- Survivors 1 and 19 are taken as equivalent without a proof, and sign-off's own proof left both
  undecided (mutation run on the RTL of 9c136a7, `runs/mutants.rst`).
- Sign-off times the standard cells with the platform's older Liberty. The kit's reads the worst
  setup 0.107 ns and the worst hold 0.026 ns lower (`make worst-paths` on the fifth pass's
  database; release 1.0 not measured).
- Some nets read three times the estimated slew when extracted (``place24732/A`` 1.448 ns against
  0.432 ns, on the fifth pass's database). They route round an SRAM: the macros block Metal1 to
  Metal4, so a net with pins north and south of one goes round its end, and the estimate does not
  see it. In the build of beaba7a, 124 nets route over twice their half perimeter, 100 of them
  across an SRAM (`make slew-extracted`, `runs/closure.rst`). The route ECO buffers them on their
  extracted slew; the placement does not avoid them.
- The wire RC was fitted once, on the first full pass, with detour factors (1.10 and 1.08) from a
  scratch OpenROAD run outside the repository. Its global-route estimate and the fast corner were
  not compared with the extraction (`runs/rc_calibration.rst`).
- A's final database in release 1.0 differs from that of the build of b5e7c0c with the same
  sign-off figures, and the cause was not examined (not measured).
- Release 1.0's build time (3 hours 34 minutes) was taken with another 8-thread run beside it for
  its first two hours; no build of 84d73d4 was timed alone.
- The droop at the clock edge was not analysed. The 400 pF of decoupling rest on an estimate of the
  cells' own capacitance, and B's share after its ECO is not given in pF (not measured).
- The power figure leaves out glitch power, since sign-off's activity comes from a run without cell
  delays (sign-off runs of release 1.0; not measured).
- How the static drop divides between the Metal1 rails and vias and the straps was not measured;
  only the total (0.085% in the fifth pass, 0.086% at half the strap density) is known.

## Documents

- `doc/plan.rst`: the specification, with the derived sizes, lane schedule, timing budget,
  floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, resets and what happens where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to place the block.
- `runs/`: the run table, a record of each run that decided something (`runs/release.rst` for the
  build reported above), the pin order of each stepping, and `signoff.csv`, the reference figures of the
  recording sign-off runs (A's from the build of b5e7c0c, which release 1.0 repeated; B's from
  release 1.0's B database).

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
| `make signoff` | the release build from a clean checkout: A to GDS, A's sign-off run at the release bars beside A's views and own checks, then the B half (`make signoff-b`: the B ECO, B's views, B's sign-off run and own checks) (`STEPPINGS=a` for A alone; `SIGNOFF_ARGS=--record` makes the sign-off runs recording runs that renew `runs/signoff.csv`, since the command records only outside a release run); the release 1.0 build took 3 hours 34 minutes with another 8-thread run beside it for its first two (A to GDS 104 minutes, the B ECO 78, each sign-off run about 21); the build of b5e7c0c, alone on the machine, took 80 minutes to A's GDS and 86 for the B ECO |
| `make signoff-b` | the B half alone, on A's routed database as it stands |
| `make b-eco` | the B stepping's ECO on A's routed database, its changed-cell count against the 3% allowance (fails when over), and its antenna count (`make eco-antennas`, fails unless 0) |
| `make eco-antennas-alone ANT_ODB=... ANT_SDC=...` | the ECOs' antenna loop alone on a routed database |
| `make views VIEW_VARIANT=base` or `b` | the hand-off views of A or B under `build/views/`, read back by `scripts/check_views.sh` |
| `make ir-half` | the static drop with the chip's TopMetal2 straps twice as far apart |
| `make spare-cells` | `runs/spare_cells.txt`: the spare-cell groups (`flow/afb/spares.tcl`, `doc/plan.rst` Spare cells), their places and state, and the rows' farthest point from a group, from the final database (`SPARE_ODB=...` for another) |
| `make area-breakdown`, `worst-paths`, `layout-picture` | the records of a built database: area by cause, the five worst paths, the layout pictures in `runs/` |
| `make slew-extracted` | each signal net's slew at the slow corner from the placement estimate and from a sign-off run's extraction (`SIGNOFF_DIR`), and its routed length against its pins' half perimeter, with the nets that cross an SRAM (`runs/closure.rst`, Extracted against estimated slew) |
| `make clock-image CLOCK_ODB=... CLOCK_RUN=...` | the clock tree picture of a routed or tree-step database (the routed one by default) in `runs/afb_clock_tree.png`: trunk, gates, gated branches, balance cells and leaf clusters |
| `make madi-unit` | the MADI unit bench with a forced queue overflow, and its bad expectation |
| `make madi-placement` | where the MADI decoder sits and what it connects to, on `MADI_ODB` (the placed database by default), with routed lengths from `MADI_DEF` |
| `make rc-fit` | `flow/afb/rc.tcl` from a routed build and its sign-off extraction |
| `make own-cases`, `views-cases` | each of the project's own checks on its bad input, where it must fail |
| `make lane-standalone` | the recovery lane synthesized and timed alone |

Every flow step runs eight threads (`NUM_CORES`, pinned), so that a rebuild repeats exactly.
`build/` is a scratch folder; nothing in it is committed.
