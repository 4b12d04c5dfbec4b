# afb: AES3/MADI receive framer bank

`afb` is the receive framer bank of a digital mixing console's router card. It takes 32 AES3 lines
and two MADI (AES10) links, recovers their subframes in five recovery lanes and a MADI decoder,
checks parity and the channel-status CRC-8, and keeps the samples in three frame buffers that the
router crossbar reads one channel per cycle with a fixed latency of four cycles. Software controls it
through an AHB-Lite port on a 50 MHz fabric clock. It is built flat in IHP SG13G2 at 140 MHz, with
about 32,000 logic cells and nine kit SRAMs.

![afb layout](runs/afb_layout.png)

## Status

**A with a protection diode at every SRAM signal pin is signed off; B with them is not yet built.**
The stricter copy of the kit's antenna deck (`make antenna-strict`) had read frame buffer aes3's
`A_ADDR[7]` at a cumulative ratio of 250.40 against 200, from Metal3 on, in A and B of the clean
build of 5145622, which sign-off, the kit's deck and `check_antennas` pass: the SRAM views give the
pin's gate area but not the macro's own wire to it. The flow now puts a diode beside every SRAM
input and beside every gate that an SRAM output drives, before global routing; the ECOs give a pin
that a new buffer parts from its diode a diode again, and fill the narrow gaps that the diodes
leave in the keep-out band (`flow/afb/sram_diodes.tcl`, `doc/plan.rst`, Floorplan). A clock net
that an antenna pass of the route ECO takes over the fanout limit gets a second driver inside that
pass (`flow/afb/eco_common.tcl`). `make signoff` runs the stricter deck on A's and B's GDS and fails
above 220.

- **A of the build of db03849 is signed off**: `SIGNOFF PASS afb: 29 passed` (recording run). Setup +0.371 ns, hold
  +0.027 ns, 56.44 mW of which 18.694 mW in the clock, 1,104 hold buffers, `core_clk` flip-flop
  skew 0.805 ns at the slow corner, own checks passed. The stricter deck marks one net, at
  200.46 from Metal4 on (a repair buffer's input), and no SRAM pin: under the bound of 220, over the
  kit's 200. Its flow to detailed routing is that of 24c1836, its route ECO that of 57a7b29, and
  the ECO's last step, the band's fill, that of db03849, run on the ECO's final database
  (`runs/release.rst`, SRAM pin diodes: the builds of 57a7b29 and db03849).
- **B's ECO stops on this A** (run on its database before the band's fill) in its first antenna pass (ODB-0373): the B ECO keeps the clock
  tree's nets dont_touch, its detailed route had rerouted a tree net that then broke the antenna
  rule, and antenna repair cannot put a diode on a dont_touch net. The signed-off B is still that
  of the clean build of 5145622, whose layout has the 250.40 net.

**A and B of the mended RTL were signed off on the clean build of 5145622**, whose layout has the
antenna fault above; that B is the signed-off B. The recovery lane's three faults are mended in
`rtl/afb_lane.v` (commits 6c54cd5 and e41a0a2), with a bench case for each that fails on the RTL of
release 1.1 (`runs/release.rst`, Recovery lane mends: the build of e41a0a2). Global routing puts
the clock nets on Metal3 to Metal5 (`flow/afb/route_layers.tcl`), and the B ECO's hold repair
leaves the nets with pins north and south of an SRAM as routed (`flow/afb/eco_b.tcl`). A is a clean
build of 5145622, whose A flow is that of 8fd9d4f, and B is the B ECO of 8fd9d4f on it
(`runs/release.rst`, The clean build of 5145622 with the B ECO of 8fd9d4f).

- **A is signed off**: `SIGNOFF PASS afb: 29 passed` (recording run). Setup +0.272 ns, hold
  +0.030 ns, 56.45 mW of which 18.73 mW in the clock.
- **B is signed off**: `SIGNOFF PASS afb_b: 30 passed` (recording run). Setup +0.307 ns, hold
  +0.054 ns, 56.55 mW; 636 changed cells, 1.18% of A's 53,760 against the 3% allowance
  (`make b-changes`).
- Release runs (`--release`, the release bars, nothing open) on the same databases at commit
  05c3300 then passed, their figures equal to the record: `SIGNOFF PASS afb: 30 passed` and
  `SIGNOFF PASS afb_b: 31 passed`. A was built to GDS in one session (5 hours 4 minutes) and B's ECO, views,
  own checks and sign-off run in the next, on A's database as it stood (`make signoff-b`); one
  `make signoff` from a clean checkout was not run end to end.

**Release 1.1 is commit 0b6ca10**, on the RTL before the mends. One `make signoff` in a clean clone
of that commit signed off A (`SIGNOFF PASS afb: 30 passed`) and B (`SIGNOFF PASS afb_b: 31 passed`;
984 changed cells, 1.85% of 53,262 against the 3% allowance) in 5 hours 19 minutes
(`runs/release.rst`, Release 1.1: the build of 0b6ca10).

**Release 1.0 is commit 84d73d4.** Its build (3 hours 34 minutes) signed off A
(`SIGNOFF PASS afb: 30 passed`) and B (`SIGNOFF PASS afb_b: 31 passed`; 592 changed cells, 1.17% of
50,504) (`runs/release.rst`, Release 1.0).

`signoff/pending` is empty. `runs/signoff.csv` holds the figures of A's recording run on the build
of db03849 and of B's on the clean build of 5145622.

The mends reached the layout through a new run from synthesis, not through a functional ECO on
release 1.1's database, so no ECO or metal-change script of theirs exists; the B ECO
(`flow/afb/eco_b.tcl`) is the one script for every A database.

Release 1.1 carries a balanced clock tree with 8x and 4x buffers (`doc/plan.rst`, Clocking), 46
spare-cell groups (`doc/plan.rst`, Spare cells; `runs/spare_cells.txt`), Liberty views built from
the netlist with its SPEF and read back against it at both ends of the load and slew range
(`doc/integration.rst`), the MADI decoder's place in the plan and the floorplan check, and the
design review of the clock tree (`doc/design_review.rst`, Clock tree). The RTL and the bench are
those of release 1.0. What it moved, from the release runs and from `make clock-report` on each
release's A database with its sign-off parasitics (`runs/clock_tree.rst`, Release 1.1 against
release 1.0):

| figure | release 1.0 | release 1.1 | mended RTL, A / B (clean build of 5145622) | target |
|---|---|---|---|---|
| `core_clk` flip-flop skew, slow / typical / fast | 1.553 / 1.169 / 0.916 ns | 1.206 / 0.897 / 0.691 ns | A 0.812 / 0.486 / 0.325 ns, B 0.802 / 0.481 / 0.327 ns (A 0.806 ns slow in the build of ea47bfe, 0.937 ns in that of e41a0a2) | at most 0.50 ns slow: **missed** |
| `core_clk` insertion delay at the slow corner, min / mean / max | 1.666 / 2.116 / 3.219 ns | 2.449 / 2.775 / 3.654 ns | 2.365 / 2.698 / 3.177 ns (A) | |
| clock network power, workload, A / B | 20.80 / 20.82 mW | 18.93 / 18.97 mW (-9.0%) | 18.731 / 18.748 mW (A -9.94%; 18.727 mW in the build of ea47bfe) | at least 10% below 20.80 mW, so at most 18.72 mW: **missed**, by 0.21 mW in release 1.1 and 0.011 mW in the mended A |
| total power, workload, A / B | 58.28 / 58.35 mW | 56.58 / 56.77 mW | 56.45 / 56.55 mW | below 58.28 mW: met |
| setup slack, A / B | +0.356 / +0.376 ns | +0.303 / +0.422 ns | +0.272 / +0.307 ns | met |
| hold slack, A / B | +0.036 / +0.055 ns | +0.022 / +0.053 ns | +0.030 / +0.054 ns | met |
| hold buffers, A / B | 1,194 / 1,317 | 1,288 / 1,676 | 1,182 / 1,446 | no more than release 1.0: met by the mended A; **missed** by release 1.1 and the mended B |
| cell area, A / B | 969,621 / 974,144 um2 | 960,904 / 970,992 um2 | 964,078 / 971,038 um2 | |
| spare cells | none | 46 groups: 552 spares and 138 ties, 0.91% of the cell area; every row point within 150.3 um of a group | 46 groups: 552 spares and 138 ties, 0.91% of the cell area; every row point within 152.6 um of a group | every region within about 150 um |
| B's changed cells | 592 of 50,504 (1.17%) | 984 of 53,262 (1.85%) | 636 of 53,760 (1.18%) | at most 3% |
| SRAM clock advance, slow corner | not reported by port | 0.880 to 1.590 ns; every port's inputs meet setup, port B of the MADI frame buffers by +0.443 and +0.465 ns | A 0.604 to 1.053 ns; every port's inputs meet setup, the least port B of frame buffer madi0 by +0.280 ns | within each port's window |

The skew was 0.263 ns at the tree step and grew in routing on clock nets that detour round the
SRAMs, which block every vertical signal layer, with two to five times their estimated wire. Each
missed target is listed with its three attempts and its cause in `runs/clock_tree.rst` (Release 1.1
against release 1.0); of those attempts only the kept tree is in the flow. The mended RTL's A has
the same tree on another placement (`runs/clock_tree.rst`, The build of e41a0a2). With the clock
nets given a layer range of their own, Metal3 to Metal5, the trunk net that had gone round two frame buffers
(0.935 ns) routes beside them (0.250 ns), and the skew fell from 0.937 to 0.806 ns on the same
placed tree (`runs/global_route.rst`, Clock nets on Metal3 to Metal5).

## Targets and results

A's and B's figures are from their recording sign-off runs on the clean build of 5145622 with the
B ECO of 8fd9d4f, and from the build's own checks (`runs/release.rst`, The clean build of 5145622
with the B ECO of 8fd9d4f). Slack is at the slow corner for setup and the fast corner for hold.
A of the build of db03849, with the SRAM diodes, is signed off beside it (`SIGNOFF PASS afb: 29
passed`): setup +0.371 ns, hold +0.027 ns, 56.44 mW (clock 18.694 mW), IR drop 0.090%, clock pin
slew 103.4 ps, 1,104 hold buffers (1.84%), cell area 979,789 um2, scan shift and views passed
(`runs/release.rst`, SRAM pin diodes: the builds of 57a7b29 and db03849); the table's A column
stays with the A that the signed-off B was built on.

| target | A: limit | A: measured | B: limit | B: measured | run |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed | sign-off runs |
| setup, core clock, 5% OCV | 7.142 ns, uncertainty 0.21 ns | +0.272 ns | the same | +0.307 ns | sign-off: slack |
| shift mode | 40 ns | +5.31 ns | the same | +5.31 ns | sign-off: slack |
| hold | uncertainty 0.04 ns | +0.030 ns | uncertainty 0.06 ns | +0.054 ns | sign-off: slack |
| max transition | 1.2 ns and each SRAM pin's own | passed | 0.9 ns and each SRAM pin's own | passed | sign-off: electrical; the ECO's end check |
| clock pin slew at typical | 150 ps | passed (94.6 ps) | 150 ps | passed (94.7 ps) | sign-off: clocks |
| hold buffers | under 8% of cell area | 1,182 cells (2.00%) | under 8% | 1,446 cells (2.43%) | `scripts/layout_figures.sh` |
| changed cells | | | at most 3% of the start's standard cells | 636 of 53,760 (1.18%; 399 added, 87 resized, 150 moved, no spare cell used) | `make b-changes` |
| router latency | at most 4 cycles | 4 | the same | 4 (the same RTL) | sign-off: bench |
| lane load | at most 50% | 43.75% | the same | 43.75% (the same RTL) | sign-off: bench |
| outline | die 2,295,272 um2 | 2,295,271 um2, core 2,216.16 x 1,001.70 um | the same | the same | sign-off: size |
| size | about 32,000 cells, nine SRAMs; sign-off's bar: at most 48,000 logic cells (1.5 x 32,000, buffers and ties aside) in the synthesized netlist | 33,523 logic cells, 8,235 flops, nine SRAMs; 552 spare cells and 138 tie cells beside them | the same bar; B's synthesized netlist is A's final netlist | 34,582 logic cells (53,670 cells in all) in A's final netlist | sign-off: size, structure |
| layers | Metal2 to Metal5, grid to TopMetal1, no TopMetal2 | passed | the same | passed | sign-off: routing, grid |
| static IR drop | 3% per rail | 0.057% (0.69 mV) | the same | 0.057% (0.68 mV) | sign-off: ir |
| power, workload | | 56.45 mW (clock 18.73 mW) | | 56.55 mW (clock 18.75 mW) | sign-off: power |
| DRC, antenna and LVS | clean | 0 markers, no antenna net, LVS passed | clean | 0 markers, no antenna net, LVS passed | sign-off: drc, antenna, lvs |
| antenna under the stricter deck | cumulative ratio at most 220 (limit 200) | 250.40, frame buffer aes3's `A_ADDR[7]`: **missed**; A of the build of db03849 (the diodes, signed off): 200.46, no SRAM pin, within the bound | the same | 250.40, the same net: **missed** (no B with the diodes yet) | `make antenna-strict` |
| frozen clock tree, macros, pins and grid; equivalence | | | as A's database | passed; 9 macros and 53,925 supply shapes as in A | sign-off: frozen, equiv; `scripts/compare_frozen.tcl` |
| bench (own bench, as a release counts it) | 90% lines and branches, mutants 26 of 30 | 97.6% lines and 96.2% branches by the own bench alone (98.5% and 97.3% with the MADI unit bench), 27 of 30 mutants (18 of 20 in control) | the same | the same RTL and bench: 97.6% lines and 96.2% branches by the own bench alone, 27 of 30 mutants (18 of 20 in control) | sign-off: coverage, mutants; `runs/mutants.rst`, Recovery lane mends |
| scan shift, four-state reset | every chain, every flop | 8 chains, 0 wrong bits; passed | the same | 8 chains, 0 wrong bits (the four-state run is on the RTL, A's) | `scripts/scan_shift.sh`, `scripts/four_state.sh` |

## What is closed and what is open

Closed:
- The recovery lane's three faults: a line idling high through the core reset, a three-UI run in
  the data slots and a Y found by search after a Z that lost its preamble. Each is mended at its
  cause in `rtl/afb_lane.v`, and each has bench cases that fail on the RTL of release 1.1 and pass
  now (`runs/release.rst`, Recovery lane mends: the build of e41a0a2). A and B of the mended RTL
  are signed off.
- B's ECO on the mended RTL: it had stopped on GRT-0183 in its first round's global route on the
  build of ea47bfe, for a net across lane 3's context SRAM. With the hold repair leaving the nets
  across an SRAM as routed, it ran three rounds on the clean build of 5145622 to setup +0.133 ns
  and hold +0.040 ns with no violation, and B signed off; whether the hold-off is what mended the
  stop is not shown (`runs/release.rst`, The clean build of 5145622 with the B ECO of 8fd9d4f).
- The interface document gives the `PORT_ERROR`, capture and reset rules as the RTL has them, and
  settles the MADI liveness, frame timeout and `LINK_ENABLE` rules, the data of a flagged subframe,
  the dropped Y's C bit, the `PORT_ENABLE` sampling, five latency bounds, the AHB ERROR and wait
  cases, the jitter tolerance and a release that meets a block start (`doc/interface.rst`).
- The planned size is the requirements' 32,000 cells, so sign-off's size check bounds the
  synthesized netlist at 48,000 logic cells, buffers and ties aside: 33,523 for A, and 34,582 for
  B, whose synthesized netlist is A's final netlist (its tree, repair and hold buffers are left
  aside by the check).
- Release 1.1: A and B signed off at the release bars from one clean build of 0b6ca10, with every
  own check of both steppings passing: scan shift through all 8 chains, the four-state reset run,
  the layout figures, TopMetal2, the views' read-back, and for B the frozen compare and the
  changed-cell count (`runs/release.rst`, Release 1.1: the build of 0b6ca10). Release 1.0 did the
  same for 84d73d4.
- A designed clock tree: one structure in the plan, with each clock gate and ungated leaf balanced
  as a point and each SRAM held about 1.0 ns ahead (`doc/plan.rst`, Clocking), reviewed by trying to
  break it (`doc/design_review.rst`, Clock tree, K1 to K8 with their state). It took the clock
  network from 20.80 to 18.93 mW and the skew from 1.553 to 1.206 ns; the targets that it misses
  are listed below.
- Spare cells: 46 groups, each of two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2,
  a 2-to-1 mux, a 4x buffer and a scan flip-flop with their tie cells, inputs tied, within 152.6 um
  of every row point in the mended A (150.3 um in release 1.1) (`runs/spare_cells.txt`,
  `make spare-cells`, `doc/plan.rst`, Spare cells). Neither release 1.1's B ECO nor the mended B's
  used any.
- The Liberty views are no faster than the netlist: they are built from the netlist with its SPEF
  over the chip's loads and slews, and the read-back fails on a faster arc
  (`tests/cases/faster_view.py`). Release 1.1: 0 of 6,228 values faster at each corner for A and B
  (`doc/integration.rst`, Timing views).
- The ECOs end on their own check: both run up to six rounds, and the stage fails when its own
  view still shows a pin over a slew, capacitance or fanout limit or a negative slack. B's first
  recording run for release 1.1 had stopped after three rounds with two pins at 1.038 and
  1.034 ns against 0.9 ns and failed sign-off on them (`runs/release.rst`, Release 1.1).
  `make own-cases` shows the check failing on a bad input.
- B's antenna net: the ECOs repeat antenna repair until `check_antennas` is clean. From the second
  pass on they put a diode beside its gate. `make` fails when any net is left (`runs/release.rst`,
  Release 1.0).
- MADI links are isolated: a malformed stream on one link costs the other no subframe at the full
  symbol rate (`doc/design_review.rst`, P2), and a queue overflow has a defined outcome, tested by a
  unit bench with a forced overflow (P3). `ahb_irq` after a fabric reset is exact and tested (P4).
- The MADI decoder's place: the plan puts it east of the context SRAMs with the checker that reads
  its queues, not in the west strip, since its 12 inputs cross the block more cheaply than its
  queues' 84 outputs would and its cells do not fit in the strip (`doc/plan.rst`, Floorplan). The
  floorplan check holds at least 90% of its flip-flops there (785 of 788 on release 1.1's placed
  database) and fails when they are moved into the west strip (`make check-cases`).
- The clock report's power total reads 1.5% above sign-off's because it reads the kit's newer
  Liberty; with sign-off's copy (`make clock-report CLOCK_LIBERTY=platform`) it equals sign-off's
  (18.929 mW in release 1.1, `runs/clock_tree.rst`).
- Why some nets read up to three times their estimated slew when extracted: they route round an
  SRAM (below, and `runs/closure.rst`, Extracted against estimated slew).
- The flow repeats for the same inputs: the thread count is pinned at 8 (`NUM_CORES` in the Makefile
  and `flow/afb/config.mk`), and two clean builds of the same flow inputs gave the same placement of
  all 63,847 instances. Release 1.1's build did not repeat the record's database, because the
  tree step's skew gate, added after the record's build, changed the parasitics that the tree
  step's repair starts from; the record was renewed from the release build.
- Decoupling: 400 pF of decoupling cells, sized from the charge per clock edge, of which the ECOs
  take out what new cells need (`doc/plan.rst`, Power).
- Hand-off views (GDS, abstract LEF, netlists, SPEF and Liberty for each corner, standalone SDC for
  each mode and corner, pin order) build and read back (`make views`, `doc/integration.rst`).

Open (each with its figure, its run and its record in `runs/weaknesses.rst`):
- The balanced tree misses its targets, each after three attempts (`runs/clock_tree.rst`, Release
  1.1 against release 1.0): 1.206 ns of `core_clk` flip-flop skew at the slow corner against
  0.50 ns (1.188 ns for B; 0.812 and 0.802 ns for the mended A and B of the clean build of
  5145622), and 18.93 mW of clock power for A against at most 18.72 mW (18.731 mW for the mended
  A, 0.011 mW over). Release 1.1 had 1,288 and 1,676 hold buffers for A and B against release
  1.0's 1,194 and 1,317; the mended A has 1,182 and the mended B 1,446, over its bound. The cause is clock nets that detour round the SRAMs,
  which the balance on placement parasitics does not see. Timing closes with the skew, but it
  costs the worst hold paths their margin (+0.022 ns for A in release 1.1, +0.030 ns for the
  mended A).
- The stricter copy of the kit's antenna deck (`make antenna-strict`), which credits a diode only
  from the metal that joins it, marks 1 net in A of the build of db03849, at 200.46 from Metal4 on
  (the input of the repair buffer `place24391`), under the bound of 220 and over the kit's 200, and
  no SRAM pin. It marks 4 nets in the mended A's GDS of the clean build of 5145622 (the same 4 as in
  the build of ea47bfe) at
  cumulative ratios 250.40, 209.23, 200.87 and 200.57 against 200 (gates at (1,829.8, 525.1),
  (2,002.5, 132.0), (554.9, 349.3) and (796.9, 946.1) um; the first is frame buffer aes3's
  `A_ADDR[7]`, above the bound of 220 that `make signoff` holds),
  and 2 in release 1.1's A at 208.70 and 205.75: the data inputs `A_DIN[61]` of lane 0's and
  `A_DIN[63]` of lane 1's context SRAM, whose wire on the lower metals is joined to its driver only
  by a higher one. The kit's deck, `check_antennas` and sign-off pass them. B's GDS (clean build of 5145622) has the same 4 and a fifth at 203.49, from Metal4 on (gate at (1,064.8, 764.4) um).
- The B ECO stops on A with the SRAM diodes (the build of db03849's A before its band fill) in its
  first antenna pass on ODB-0373: it keeps the clock tree's nets dont_touch, and its detailed route
  had rerouted `clknet_0_g_lane[1].u_lane.event_clk`, which then read 280.40 against 200 at
  `clkbal_907_27551/A`. So no B with the diodes exists, and the signed-off B keeps the 250.40 net.
- B's ECO needed all six of its rounds in release 1.1 (three on the clean build of 5145622): a hold buffer put on a long SRAM input net
  of lane 1 in round 4 left the pin at 1.251 ns against its 0.595 ns after routing, and took two
  more rounds to buffer clean. The hold repair judges by the placement estimate, which does not see
  the route round the SRAM; a longer chain would stop the stage on its end check
  (`runs/release.rst`, Release 1.1: the build of 0b6ca10).
- The views model the functional mode only, so scan timing at the chip needs the netlist and the
  SPEF (release 1.1's views; not measured).
- The views' clock to output holds the late arc, so for hold at the outputs they are later than the
  netlist's earliest by up to 87.4, 64.0 and 41.8 ps at the slow, typical and fast corners in the
  mended A's views and 84.9, 61.5 and 39.5 ps in the mended B's (75.8, 47.7 and 40.0 ps in release 1.1's A views, 86.7, 56.1 and 37.1 ps in its
  B's; the views' read-back).
- Survivors of the mutants that no top-level run can catch (`runs/mutants.rst`): the overflow
  logic's two control mutants are caught only by the unit bench, which the mutation run does not
  use (27 of 30 and 18 of 20 on the mended RTL; 28 of 30 and 18 of 20 in release 1.1).
- Survivors 1, 18 and 20 of the mended RTL's draw (1 and 19 before) are taken as equivalent
  without a proof, and sign-off's own proof left them undecided (`runs/mutants.rst`, Recovery lane
  mends).
- The receiver's jitter tolerance is the worst case of the run thresholds for jitter of any kind:
  0.030 UI on every transition at every rate from 32 to 96 kHz (0.0306 UI at 66,964 Hz, by
  `scripts/jitter_bound.py`), which no bench run checks; part 4 of the AES3 standard is not met.
- The interface document's latency bounds (AES3: 180, 210 and 32 `core_clk` cycles; MADI: 23 and
  37) and the plan's 16-cycle wait for a queue's head are derived from the RTL's schedule, and no
  bench run checks them at the bound.
- The new bench cases for the lane faults run at 96 kHz and, for the idle line, after the
  power-up reset only; a missing preamble in mid-block is tested on lanes 0 to 3 and `CS_RELEASE`
  on six captures; and a missing preamble at a block's 192nd subframe is left open in the
  interface document and untested.
- The MADI input registers go where the placer puts them. The first layout of the mends left five
  at the west pins and read -1.837 ns at the tree step on the register-to-register path.
- Sign-off times the standard cells with the platform's older Liberty. The kit's reads the worst
  setup 0.126 ns and the worst hold 0.014 ns lower on release 1.1's A (`make worst-paths`;
  0.107 and 0.026 ns on the fifth pass's database).
- Some nets read three times the estimated slew when extracted (``_17467_`` 1.072 ns against
  0.434 ns in the record's build of beaba7a). They route round an SRAM: the macros block Metal1 to
  Metal4, and no vertical signal layer crosses them, so a net with pins north and south of one goes
  round its end, and the estimate does not see it. In that build, 124 nets route over twice their
  half perimeter, 100 of them across an SRAM (`make slew-extracted`, `runs/closure.rst`). The route
  ECO buffers them on their extracted slew; the placement does not avoid them.
- The wire RC was fitted once, on the first full pass, with detour factors (1.10 and 1.08) from a
  scratch OpenROAD run outside the repository. Its global-route estimate and the fast corner were
  not compared with the extraction (`runs/rc_calibration.rst`).
- A's final database in release 1.0 differs from that of the build of b5e7c0c with the same
  sign-off figures, and the cause was not examined (not measured).
- The droop at the clock edge was not analysed. The 400 pF of decoupling rest on an estimate of the
  cells' own capacitance, and B's share after its ECO is not given in pF (not measured).
- The power figure leaves out glitch power, since sign-off's activity comes from a run without cell
  delays (sign-off runs of release 1.1; not measured).
- How the static drop divides between the Metal1 rails and vias and the straps was not measured;
  only the total (0.085% in the fifth pass, 0.086% at half the strap density) is known.

## Documents

- `doc/plan.rst`: the specification, with the derived sizes, lane schedule, timing budget,
  floorplan, clocking and power.
- `doc/interface.rst`: ports, registers, resets and what happens where requests meet.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `doc/integration.rst`: what the chip needs to know to place the block.
- `runs/`: the run table, a record of each run that decided something (`runs/release.rst` for the
  build reported above), the pin order of each stepping, the spare-cell list, the layout and clock
  tree pictures, and `signoff.csv`, the reference figures of the recording sign-off runs of A and B
  of the clean build of 5145622.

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
| `make signoff` | the release build from a clean checkout: A to GDS, A's sign-off run at the release bars beside A's views and own checks, then the B half (`make signoff-b`: the B ECO, B's views, B's sign-off run and own checks) (`STEPPINGS=a` for A alone; `SIGNOFF_ARGS=--record` makes the sign-off runs recording runs that renew `runs/signoff.csv`, since the command records only outside a release run); the release 1.1 build took 5 hours 19 minutes (A to GDS 112 minutes, A's sign-off run 19, the B ECO 160 (09:54 to 12:34, beside A's sign-off and recording runs), B's sign-off run 37); the release 1.0 build took 3 hours 34 minutes with another 8-thread run beside it for its first two |
| `make signoff-b` | the B half alone, on A's routed database as it stands |
| `make b-eco` | the B stepping's ECO on A's routed database, its changed-cell count against the 3% allowance (fails when over), and its antenna count (`make eco-antennas`, fails unless 0) |
| `make eco-antennas-alone ANT_ODB=... ANT_SDC=...` | the ECOs' antenna loop alone on a routed database |
| `make views VIEW_VARIANT=base` or `b` | the hand-off views of A or B under `build/views/`, read back by `scripts/check_views.sh` |
| `make ir-half` | the static drop with the chip's TopMetal2 straps twice as far apart |
| `make spare-cells` | `runs/spare_cells.txt`: the spare-cell groups (`flow/afb/spares.tcl`, `doc/plan.rst` Spare cells), their places and state, and the rows' farthest point from a group, from the final database (`SPARE_ODB=...` for another) |
| `make area-breakdown`, `worst-paths`, `layout-picture` | the records of a built database: area by cause, the five worst paths, the layout pictures in `runs/` |
| `make clock-report CLOCK_SIGNOFF=...` | the clock tree's latency and skew by unit and by gate, its fanout and its power broken down into flip-flop pins, gates, buffers and wire, at every corner, on a routed database with a sign-off run's parasitics and workload (`CLOCK_LIBERTY=platform` for sign-off's Liberty); fails above 0.50 ns of flip-flop skew at the slow corner |
| `make antenna-strict ANT_GDS=...` | the kit's antenna deck made stricter at run time (a diode counts for a gate only from the metal step that joins it), on A's GDS by default, with its marks listed a net at a time (`scripts/antenna_strict.sh`, `runs/release.rst`); fails when it cannot run or when a net's cumulative ratio is above `ANT_BOUND` (220, against the limit of 200; `none` lists the marks only). `make signoff` runs it on A's and B's GDS, and `make own-cases` on a gate whose Metal3 reaches its diode only through Metal4 (`tests/cases/antenna_strict_gate.py`), where it must fail |
| `make slew-extracted` | each signal net's slew at the slow corner from the placement estimate and from a sign-off run's extraction (`SIGNOFF_DIR`), and its routed length against its pins' half perimeter, with the nets that cross an SRAM (`runs/closure.rst`, Extracted against estimated slew) |
| `make clock-image CLOCK_ODB=... CLOCK_RUN=...` | the clock tree picture of a routed or tree-step database (the routed one by default) in `runs/afb_clock_tree.png`: trunk, gates, gated branches, balance cells and leaf clusters |
| `make madi-unit` | the MADI unit bench with a forced queue overflow, and its bad expectation |
| `make madi-placement` | where the MADI decoder sits and what it connects to, on `MADI_ODB` (the placed database by default), with routed lengths from `MADI_DEF` |
| `make rc-fit` | `flow/afb/rc.tcl` from a routed build and its sign-off extraction |
| `make own-cases`, `views-cases` | each of the project's own checks on its bad input, where it must fail |
| `make lane-standalone` | the recovery lane synthesized and timed alone |

Every flow step runs eight threads (`NUM_CORES`, pinned), so that a rebuild repeats exactly.
`build/` is a scratch folder; nothing in it is committed.
