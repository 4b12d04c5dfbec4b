Known weaknesses
================

The block was signed off in release 1.1, the build of commit 0b6ca10, as it was in release 1.0
(84d73d4). With the recovery lane's mends, A and B are signed off by recording and release runs on
the clean build of 5145622 with the B ECO of 8fd9d4f, and ``signoff/pending`` is empty. One
weakness below fails a limit: under the stricter antenna deck that build's layout has a net at a
cumulative ratio of 250.40 against the kit's 200, which sign-off does not see. The flow's mend, a
diode at every SRAM signal pin, gave an A that is signed off with its worst net at 200.46 (the
build of db03849), but the B ECO stops on that A, so the signed-off B is still the one with the
250.40 net. None of the others fails a limit of the specification. Each is given with its figure and the run that measured it, and with the
record that describes it. A weakness that no run has measured is marked so. Figures are release
1.1's unless a row says otherwise.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - weakness
     - figure
     - run that measured it
     - where it is described
   * - The balanced tree misses its skew, clock power and hold buffer targets, each after three
       attempts. Its balance works on placement parasitics, and the clock nets that detour round
       the SRAMs carry two to five times their estimated wire after routing. Timing closes with the
       skew, but the worst hold paths lose their margin to it.
     - Flip-flop skew 1.206 ns at the slow corner (0.263 ns at the tree step), 0.691 ns at the fast
       corner, and 1.188 and 0.682 ns for B; worst skew on a path between flip-flops 1.008 ns; clock power
       18.93 mW for A (-9.0% against 20.80, the target at most 18.72) and 18.97 mW for B; hold
       buffers 1,288 for A against 1,194 and 1,676 for B against 1,317; hold slack +0.022 ns
       for A and +0.053 ns for B. Release 1.0: skew 1.553 ns, clock 20.80 mW. The mended RTL in
       the clean build of 5145622: skew 0.812 ns for A and 0.802 ns for B, clock 18.731 mW for A
       (0.011 mW over the target) and 18.748 mW for B, 1,182 hold buffers for A (within release
       1.0's 1,194) and 1,446 for B (over release 1.0's 1,317), hold +0.030 ns for A and
       +0.054 ns for B; in the build of ea47bfe: A's skew 0.806 ns, clock 18.727 mW (0.007 mW over the target), 1,190
       hold buffers (within release 1.0's 1,194), hold +0.030 ns; in the build of e41a0a2: skew
       0.937 ns, clock 18.78 mW, 1,278 hold buffers. A of the build of db03849 (the SRAM diodes): skew 0.805 ns,
       clock 18.694 mW in its sign-off run (within the target), 1,104 hold buffers, hold
       +0.027 ns.
     - release build of 0b6ca10 and the clean build of 5145622: layout figures, sign-off runs,
       ``make clock-report``
     - ``runs/clock_tree.rst``, Release 1.1 against release 1.0; ``doc/design_review.rst``, Clock
       tree
   * - The B ECO cannot repair an antenna fault on a clock tree net: it keeps the tree's nets
       dont_touch, so that its repairs leave the tree as A has it, and ``repair_antennas`` stops
       the stage with ODB-0373 when it would put a diode on one. Its detailed route reroutes tree
       nets round the cells that it adds, and such a net can then break the rule.
     - On A of the build of 57a7b29 (before the band's fill), round 1's first antenna pass found 15
       nets, two of them tree nets: ``clknet_0_g_lane[1].u_lane.event_clk`` at 280.40 on
       ``clkbal_907_27551/A`` against 200, and ``clknet_0_u_madi.g_link[0].g_slot[4].entry_clk``;
       the stage stopped, and no B with the SRAM diodes exists.
     - ``make signoff-b`` on that A (the B ECO of 57a7b29)
     - ``runs/release.rst``, SRAM pin diodes: the builds of 57a7b29 and db03849
   * - Under a stricter copy of the kit's antenna deck, which credits a protection diode (the
       driver's drain among them) only from the metal step that joins it to the gate, some nets
       break the cumulative ratio. In release 1.1 both were context SRAM data inputs whose
       lower-metal wire reaches the driver only through a higher metal. The kit's deck, ``check_antennas`` and sign-off
       count the driver for the whole net and pass them. The worst of the clean build of 5145622,
       250.40, is frame buffer aes3's ``A_ADDR[7]``, whose gate is inside the SRAM; it is above
       the bound of 220 that ``make signoff`` holds. The flow now puts a diode beside every
       SRAM signal pin and every gate that an SRAM output drives. Its signed-off A (the build of
       db03849) has one net over 200, at 200.46, and none at an SRAM pin; the signed-off B is still
       the clean build of 5145622's, since the B ECO stops on the new A (the row above).
     - A of the build of db03849: 1 net at 200.46, from Metal4 on, the input of ``place24391``
       (``sg13g2_buf_2``, net ``net24392``; the same mark on the detailed route's GDS of the build
       of 24c1836). The mended A of the clean build of 5145622 and of the build of ea47bfe: 4 nets at 250.40,
       209.23, 200.87 and 200.57 against 200 (gates at (1,829.8, 525.1), (2,002.5, 132.0), (554.9,
       349.3) and (796.9, 946.1) um; the first inside frame buffer aes3, at its ``A_ADDR[7]``, the
       others' nets not named); the mended B of the clean build:
       those 4 and one at 203.49 (gate at (1,064.8, 764.4) um). The build of e41a0a2: 3 nets at 264.80, 200.57 and 200.39. Release 1.1's A: 208.70
       (lane 0 ``A_DIN[61]``, from Metal4 on) and 205.75 (lane 1 ``A_DIN[63]``, from Metal3 on)
       against 200. B: not run in release 1.1. In the record's build of beaba7a: the same two at 209.12
       and 205.75, and a NAND3 input at 200.08.
     - ``scripts/antenna_strict.sh`` on A's GDS of the build of db03849; ``make antenna-strict`` on
       A's and B's GDS of the clean build of 5145622, on the GDS of the
       build of 24c1836's detailed route, on A's GDS of the
       builds of ea47bfe and e41a0a2, of the release build of
       0b6ca10 and of the build of beaba7a
     - ``runs/release.rst``, Release 1.1: the build of 0b6ca10
   * - The Liberty views model the functional mode only. ``scan_en``, ``test_mode`` and
       ``scan_in`` have no arc, so scan timing at the chip needs the netlist, the SPEF and the
       shift-mode constraints.
     - not measured
     - release 1.1's views (``make views`` in the build of 0b6ca10)
     - ``doc/integration.rst``, Timing views
   * - One clock-to-output table serves the late and the early arc, and holds the late one, so
       the views are optimistic for the chip's hold checks at the outputs. The read-back reports
       this and does not fail on it. The views' clock tree paths are the model's figures at an
       ideal clock edge.
     - Later than the netlist's earliest by up to 87.4, 64.0 and 41.8 ps at the slow, typical and
       fast corners in the mended A's views and 84.9, 61.5 and 39.5 ps in its B's (clean build of
       5145622; A's the same in the build of ea47bfe), 75.8, 47.7 and 40.0 ps in release 1.1's A views,
       86.7, 56.1 and 37.1 ps in its B's (332.8, 199.9 and 124.5 ps in release 1.0's A views).
     - the views' read-back in the clean build of 5145622, the build of ea47bfe and the release
       build of 0b6ca10; the arc
       read-back on release 1.0's A views
     - ``doc/integration.rst``, Timing views
   * - Two control mutants of the MADI overflow logic (91 and 92) survive the mutation run. They
       are caught only by the MADI unit bench, which the run does not use, because the mutants
       are placed in the flattened ``afb`` and the unit bench compiles ``afb_madi`` from its own
       file. 91 is equivalent at the ports, and 92 is not reachable at the specified rates.
     - 27 of 30 mutants caught, 18 of 20 in control logic (RTL of e41a0a2; 28 of 30 and 18 of 20
       in releases 1.0 and 1.1). Applied by hand to ``afb_madi.v``, both fail the unit bench.
     - ``signoff run --only bench,coverage,mutants`` on the RTL of e41a0a2 and the bench of
       50558b8; the sign-off runs of releases 1.0 and 1.1
     - ``runs/mutants.rst``, Survivors
   * - Survivors 1 (sampler ``word0`` never reset), 20 (lane loop clock gate, 19 before the lane
       mends) and 18 (the return to armed of lane 3's capture 4 after a missing preamble at a Y)
       are taken as equivalent from the lane schedule, from port traces that match the unmutated
       design and, for 18, from a probe of the block position after such a preamble. No proof of
       any of them was run.
     - the sign-off command's own proof left all three undecided
     - the mutation runs on the RTL of 9c136a7 and of e41a0a2
     - ``runs/mutants.rst``, Survivors; Recovery lane mends
   * - Sign-off times the standard cells with the platform's copy of their Liberty (release
       0.1.3), and the flow and the views with the kit's (0.1.4), which is slower on these paths.
     - On release 1.1's A database the kit's Liberty reads the worst setup 0.126 ns (+0.176
       against +0.303 ns) and the worst hold 0.014 ns (+0.008 against +0.022 ns) below the
       sign-off report; on the fifth pass's, 0.107 and 0.026 ns. Release 1.0: not measured.
     - ``make worst-paths`` on the release build of 0b6ca10 and on the fifth pass's database
     - ``runs/release.rst``, Worst paths; Release 1.1: the build of 0b6ca10
   * - B's ECO needed all six of its rounds. A hold buffer that round 4 put on a long SRAM input
       net of lane 1 (``hold31054`` on ``mem_wdata[36]``) left the SRAM pin at 1.251 ns after
       routing, and the net from it to the pin's new buffer at 1.079 ns after the next round; the
       sixth round ended clean. The placement estimate that the hold repair judges by does not
       see the route round the SRAM. One more round's worth of such a chain and the stage fails
       on its end check. B's first recording run for release 1.1 failed on the same pattern.
     - six rounds, end check clean (setup +0.263 ns, hold +0.040 ns). On the clean build of
       5145622 three rounds (setup +0.133 ns, hold +0.040 ns), the second buffering three pins at
       1.02 to 1.11 ns that round 1's routing had left.
     - the release build of 0b6ca10 (B ECO); the B ECO of 8fd9d4f
     - ``runs/release.rst``, Release 1.1: the build of 0b6ca10
   * - Some nets read a far higher slew extracted than estimated, so ``repair_design`` sees no
       violation on them. The route ECO buffers every net whose extracted slew is over 90% of its
       limit instead. The cause is a detour round an SRAM: the macros block Metal1 to Metal4 and
       no vertical signal layer crosses them, so a net with pins north and south of one goes
       round its end, while the estimate follows the straight tree. The placer does not keep such
       a net's ends on one side.
     - ``place24732/A`` 1.448 ns extracted against 0.432 ns estimated on the fifth pass's
       database. In the build of beaba7a: 40 nets over 0.5 ns at twice their estimate or more;
       124 nets routed over twice their half perimeter, 100 of them across an SRAM
       (``_17467_``: 801 um for 294 um, 1.072 ns against 0.434 ns)
     - an OpenROAD run on the fifth pass's database; ``make slew-extracted`` on A's database of
       the build of beaba7a
     - ``runs/release.rst``, Release build; ``runs/closure.rst``, Extracted against estimated slew
   * - The wire RC of ``flow/afb/rc.tcl`` was fitted once, on the first full pass, and not
       again. Its detour factors were measured in an OpenROAD run that is not in the repository and
       reach the generator as numbers. Neither the global-route estimate with its layer values nor
       hold at the fast corner was compared with the extraction.
     - detour factors 1.10 (signal) and 1.08 (clock). Worst slack -1.031 ns with the fit against
       -1.731 ns extracted on the first pass. The comparisons: not measured.
     - the first full pass (``afb_pass1``)
     - ``runs/rc_calibration.rst``
   * - A's final database in release 1.0 differs from that of the build of b5e7c0c, although the
       flow inputs up to the route ECO and every sign-off figure are the same. The ECO now also
       calls ``global_connect`` after each antenna pass and writes its antenna reports, and
       which of these changes the file was not examined.
     - not measured (the checksums differ)
     - release 1.0
     - ``runs/release.rst``, Release 1.0
   * - The release builds' times are not those of a build alone on the machine. Release 1.0 had a
       preview ``make signoff-b`` beside it for its first two hours, 8 threads each on 15 cores.
       Release 1.1 had a 4-thread KLayout run beside it for its first hour and a recording
       sign-off run beside its B half.
     - Release 1.1: 5 hours 19 minutes; A to GDS 112 minutes, A's sign-off run 19, the B ECO 160 (09:54 to 12:34, beside A's sign-off and recording runs).
       Release 1.0: 3 hours 34 minutes. The clean build of 5145622: A to GDS 5 hours 4 minutes,
       of which the route ECO 3 hours 6 minutes (each of its six antenna passes a detailed route
       of 8 to 10 minutes), with the two B trials beside it for about an hour; A's sign-off run
       86 minutes and the B ECO 2 hours 17 minutes side by side.
     - releases 1.0 and 1.1; the clean build of 5145622
     - ``runs/release.rst``, Release 1.0; Release 1.1: the build of 0b6ca10; The clean build of
       5145622 with the B ECO of 8fd9d4f
   * - The receiver's jitter tolerance, stated in the interface document as the worst case of the
       run thresholds for jitter of any kind, is far below the 0.25 UI peak to peak of the AES3
       standard, part 4, and no bench run checks it at that amplitude.
     - 0.0306 UI peak on every transition at 66,964 Hz, the lowest from 32 to 96 kHz; 0.053 UI at
       96 kHz and 0.096 UI at 32 kHz
     - a calculation of the run thresholds (``python3 scripts/jitter_bound.py``), not a bench run
     - ``doc/interface.rst``, AES3 inputs
   * - The latency bounds in the interface document (180 ``core_clk`` cycles to a readable AES3
       frame, 210 to zero words after a loss of lock, 32 from an OKAY to a ``PORT_ENABLE`` change;
       23 to a readable MADI frame and 37 to zero words after a loss of sync) and the checker's
       16-cycle wait for a queue's head in the plan are derived from the lanes' round, the
       checker's arbitration and the writer's pipeline at five lanes. No bench run checks them at
       these bounds.
     - not measured
     - a reading of the RTL
     - ``doc/interface.rst``, AES3 inputs, AES3 frames, MADI inputs, MADI frames and Registers;
       ``doc/plan.rst``, Subframe queue
   * - The bench's cases for the recovery lane's three faults have limits. The idle-line case
       runs at 96 kHz after the power-up reset only, on ports 16 to 31. The capture of the X and Z
       channel after a pulse in a Z subframe is not checked, because whether a pulse costs the
       preamble depends on where it falls, and the model accepts either outcome there. The Y
       channel's whole block is checked for the pulses of one frame only, and the model leaves a
       capture that was capturing at a pulsed Z unpredicted until the next loss of lock. The
       missing-preamble case in mid-block runs on lanes 0 to 3 only, and ``CS_RELEASE`` is tested
       on six captures. A missing preamble at the subframe that writes a block's 192nd bit both
       completes the block and abandons it. The RTL and the model hold the capture, the interface
       document leaves the order open, and no run reaches the case. Read-backs rely on the
       router's random reads reaching every word (about 18 to 39 reads per word).
     - 16 idle-line ports (12 lost lock on the RTL before the mend), 108 three-UI cases, 35 pulse
       cases (15 failed before the mend)
     - ``test=resets`` and ``test=aes_errors``
     - ``runs/release.rst``, Recovery lane mends
   * - The MADI input registers go where the placer puts them. Where it leaves them at the west
       pins, the block-wide wire lies on the register-to-register path into the decoder, which
       has no slack for it, instead of on the input path. The first layout of the lane mends
       (commit 6c54cd5) read -1.837 ns at the tree step on such a path, with five symbol
       registers at the west edge. Moving the input registers to the centre of their loads after
       global placement did not help the layout that was kept (-0.193 against -0.162 ns at the
       tree step), so the flow does not do it.
     - -1.837 ns at the tree step (6c54cd5); -0.162 ns (e41a0a2)
     - placement and tree step of the builds of 6c54cd5 and e41a0a2, and a trial of e41a0a2 with
       the move
     - ``runs/release.rst``, Recovery lane mends
   * - The droop at the clock edge has not been analysed. The decoupling is sized from an
       estimate of the cells' own capacitance (0.8 nF) against a budget of 120 mV, and B's
       remaining decoupling after its ECO is not given in pF.
     - A: 400.0 pF in 13,454 cells placed, 13,372 after the route ECO. B: 12,720 cells (652 removed by the ECO). Droop: not
       measured.
     - the release build of 0b6ca10 (the flow's log for A, ``make b-changes`` for B)
     - ``doc/plan.rst``, Decoupling
   * - The power figure leaves out glitch power, because sign-off takes the activity from a run
       without cell delays.
     - not measured
     - sign-off runs of releases 1.0 and 1.1 (power, as their report states)
     - this record
   * - Where the static drop is taken, in the Metal1 rails and vias or along the straps, was not
       measured. Only the total is known.
     - 0.085% at the 75 um strap pitch and 0.086% at 150 um
     - the fifth pass; ``make ir-half`` on its database
     - ``doc/integration.rst``, Power

Closed
------

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - weakness and the run that found it
     - fix and the run that shows it
     - where it is recorded
   * - The route ECO could not end when an antenna pass put diodes on a clock net at the kit's
       fanout limit of 8: its second-driver step, at the next round's start, edited the database
       after the extracted parasitics were read, and the next timing query stopped the stage on
       EST-0104 (the build of 24c1836, round 2, ``clknet_0_g_lane[1].u_lane.event_clk`` with 15
       loads, 7 of them diodes).
     - The split runs inside the antenna pass, before the next extraction, and the copy drives the
       violating gate with the pass's diodes (commit 57a7b29). A's route ECO of 57a7b29 split that
       net (8 and 7 loads), ran three rounds and ended with setup +0.239 ns, hold +0.005 ns, no
       slew, capacitance or fanout violation and no antenna net.
     - ``runs/release.rst``, SRAM pin diodes: the builds of 57a7b29 and db03849
   * - The SRAM diodes left NWell gaps in the keep-out band: two diodes two sites apart have
       0.48 um of NWell space against the kit's 0.62 um (NW.b), and the filler does not enter the
       band. A's recording run on the build of 57a7b29 failed DRC on 20 such gaps.
     - The ECOs end by filling each blocked run narrower than 1.10 um between cells with
       sg13g2_fill_1 (commit db03849): 70 fill cells on that A; an NWell space check found no pair
       under 0.62 um afterwards, and the recording run on the new GDS passed DRC and signed A off.
       The spare-cell reach check then counted the band's diode and fill holes as row points and
       failed at 175.1 um; it now counts the band's own cells as keep-out (6596e75, 152.6 um).
     - ``runs/release.rst``, SRAM pin diodes: the builds of 57a7b29 and db03849
   * - Three faults of the recovery lane lost lock, data or a block start bit on legal AES3
       input: a line idling high through the core reset showed a transition that was not on the
       line (12 of 16 idle-high ports lost lock), a three-UI run in the data slots put the slot
       count one UI behind and cost the next subframe and frame (108 of 108 cases), and a Y that
       search found after a Z whose preamble a glitch had cost lost its block start (the bench's
       new cases, on the RTL of c145131).
     - Mended in ``afb_lane`` (commits 6c54cd5 and e41a0a2). The new cases pass, and A of the
       mended RTL was laid out and signed off, and B since the clean build of 5145622 (the next row).
     - ``runs/release.rst``, Recovery lane mends; ``doc/plan.rst``, Context
   * - B of the mended RTL was not signed off. Its ECO on the build of ea47bfe stopped in the
       first round's incremental global route on GRT-0183 (heap underflow in 3D maze routing)
       for ``cs_rd_data[157]``, whose driver and loads lie either side of lane 3's context SRAM
       (1,250 nets to route); on the build of e41a0a2 it had stopped on a clock trunk net that
       global routing took round two frame buffers (0.905 to 0.931 ns against 0.9 ns). A's
       database of the build of ea47bfe was also not made by one run of its flow.
     - Clock nets on Metal3 to Metal5 (b40c616); the B ECO's hold repair leaves the nets with
       pins north and south of an SRAM as routed (7857c9c). A clean build of 5145622 made A in one
       run of the flow, and the B ECO of 8fd9d4f on it routed round 1's 1,245 nets, ended after
       three rounds with no violation and was signed off (``SIGNOFF PASS afb_b: 30 passed``; 636 changed cells,
       1.18%). Whether the hold-off is what mended the stop is not shown: the hold-off was not
       tried on the database of ea47bfe.
     - ``runs/release.rst``, Clock nets on their own layers: the build of ea47bfe; The clean
       build of 5145622 with the B ECO of 8fd9d4f
   * - Release 1.0's Liberty views were faster than the netlist: their arcs were those of
       ``write_timing_model``, single figures at an ideal clock and data edge and a clock to
       output without the wire inside the block. A: 2,803, 2,888 and 2,939 of 6,228 compared
       values faster at the slow, typical and fast corners, clock to output by up to 316.6 ps and
       setup by up to 442.6 ps at the slow corner (the arc read-back on release 1.0's A views).
     - The views' arcs are taken from the netlist with the corner's SPEF over the chip's loads and
       slews (commit 115a5f0), and the read-back fails on a faster arc
       (``tests/cases/faster_view.py``). Release 1.1: 0 of 6,228 faster at each corner, for A and
       for B.
     - ``doc/integration.rst``, Timing views
   * - Release 1.1's release build did not repeat the database of the record's build of beaba7a:
       the tree step's skew gate, added after that build, estimates the parasitics again before
       the tree step's repair, which then started from -0.111 ns of hold instead of -0.114 ns.
       Its figures lay within the record's 2% (setup +0.303 against +0.282 ns).
     - ``runs/signoff.csv`` renewed by recording runs on the release build's own A and B
       databases, so that the record holds release 1.1's figures.
     - ``runs/release.rst``, Release 1.1: the build of 0b6ca10
   * - The clock report's power read 1.5% above sign-off's clock group (21.12 against 20.80 mW in
       release 1.0).
     - The difference is the Liberty: with sign-off's copy (``CLOCK_LIBERTY=platform``) the report
       reads 20.798 mW for release 1.0 and 18.929 mW for release 1.1, sign-off's figures.
     - ``runs/clock_tree.rst``, Release 1.1 against release 1.0
   * - The ECOs ended after a fixed number of rounds without a last check. B's ECO in the first
       recording run for release 1.1 stopped after its third round with two pins over 0.9 ns
       (afb_sram_pin_buf_131025/A 1.038 ns, hold31003/X 1.034 ns), whose new net had been judged
       on its placement estimate, and B's sign-off run failed electrical on them.
     - Up to six rounds, and the stage fails unless its own view is clean at the end (commit
       561373e, ``afb_eco_require_clean``). B's second run: a fourth round buffered the net, the
       sixth found nothing to repair, and the end check read 0 violations, setup +0.290 ns and
       hold +0.040 ns. ``make own-cases`` fails the check on a 5 pF load.
     - ``runs/release.rst``, Release 1.1
   * - The ECOs' antenna loop ended without a last check, and B's sign-off found one net
       (ratio 487.82 against 200) in the release build of b5e7c0c.
     - Repair and routing repeat until ``check_antennas`` is clean, and ``make`` fails unless the
       count is 0 (commit 84d73d4). Release 1.0: 0 nets left for A and B, antenna passed.
     - ``runs/release.rst``, Release 1.0
   * - Slew of up to 2.193 ns after the route ECO's legalization put a resized flop 212 um from
       its logic (sixth pass).
     - The ECOs place new, resized and moved cells themselves (commits 84de81e to 968d419).
       Release 1.0: electrical passed, 19 of 19.
     - ``runs/release.rst``, Sixth pass
   * - 8 pins over their slew limit, worst 1.447 ns, that ``repair_design`` did not see (release
       build of ae6cf38).
     - The route ECO buffers nets on their extracted slew (commit b1679b5). Release 1.0:
       electrical passed. The cause stays open above.
     - ``runs/release.rst``, Release build
   * - A malformed burst on MADI link 0 overflowed link 1's queue (583 errors in
       ``test=madi_errors`` on the RTL before 9c136a7).
     - One-cycle frame completion through a readable mask (commits c05389c and 9c136a7). The run
       passes.
     - ``doc/design_review.rst``, P2; ``runs/mutants.rst``
   * - The bench did not model a queue overflow.
     - The MADI unit bench forces one (``make madi-unit``), and fails on a bad expectation and
       on the old RTL.
     - ``doc/design_review.rst``, P3; ``runs/mutants.rst``
   * - Mutants exactly at the bar, 26 of 30 (bench of 58b4287).
     - 28 of 30 with the RTL of 9c136a7 and in release 1.0.
     - ``runs/mutants.rst``
   * - No run forced the exact backlog timing of review case C2.
     - ``test=aes_backlog`` cuts lines while their last Y subframe waits in the queue.
     - ``doc/design_review.rst``, C2
   * - The ``core_clk`` register spread grew from 0.66 ns in the first pass to 1.1 ns on the
       tree of the third pass and the fourth run, without a known cause.
     - Traced to the tree's structure. The skew itself stays open above.
     - ``doc/plan.rst``, Timing budget
   * - The MADI decoder is not in the west strip.
     - The plan places it east of the context SRAMs with the checker, and the floorplan check
       holds at least 90% of its flip-flops there and fails in the west strip
       (``make check-cases``). Release 1.0: 785 of 788.
     - ``doc/plan.rst``, Floorplan
   * - The route ECO took 52 minutes with its third round (release build of ae6cf38).
     - 34 minutes alone on the machine in the build of b5e7c0c, whose third round had nothing to
       repair, and 47 minutes in release 1.0 beside another run.
     - ``runs/release.rst``
   * - The first pass's misses: setup -1.506 ns, 17 clock buffers over a fanout of 8, 614 ps of
       clock slew at typical, 4 hold misses of -0.061 ns, every gate-level run from the all-ones
       start, and the merged crossing source.
     - Fixed by the third pass and the fourth run, which signed off.
     - ``runs/closure.rst``
   * - An SRAM address slew past the end of the SRAM's tables (0.5964 ns against 0.5952 ns,
       third pass).
     - The route ECO gives each SRAM input over 0.5 ns a buffer (fourth run).
     - ``runs/closure.rst``, Fourth run
   * - The fitted wire RC made fast-corner wires about 27% heavier than extracted.
     - ``flow/afb/rc.tcl`` holds the fast corner at 0.88 times nominal.
     - ``runs/rc_calibration.rst``
   * - The aes3 frame buffer's read registers read -1.73 ns of hold before repair at global
       route, because their clock branch was slower with global-route wires than estimated.
     - Not explained. The SRAM branches were rebuilt since and the read registers stand at their
       pins, and the read registers keep at least 1.21 ns of hold slack at the fast corner
       (fifth pass).
     - ``runs/global_route.rst``; ``doc/plan.rst``, Timing budget
