Known weaknesses
================

The block is signed off in release 1.0, the build of commit 84d73d4, and none of the weaknesses
below fails a limit of the specification. Each is given with its figure and the run that measured
it, and with the record that describes it. A weakness that no run has measured is marked so. Since
release 1.0 the flow has a reworked clock tree (commit 6341ca3) and Liberty views built from the
netlist (commit 115a5f0). Neither has been through a release build, so the figures here are
release 1.0's unless a row says otherwise.

Open
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - weakness
     - figure
     - run that measured it
     - where it is described
   * - ``core_clk`` flip-flop skew. It comes from the tree's structure: each level under a clock
       gate makes its flip-flops 0.1 to 0.2 ns later, and the split buffers stand at the centre of
       their group. Timing closes with it, but the worst hold paths lose their margin to it.
     - 1.553 ns for A and 1.560 ns for B at the slow corner, 0.916 ns for A at the fast corner.
       Worst skew on a path between flip-flops 1.218 ns. Hold slack +0.036 ns for A and
       +0.055 ns for B.
     - layout figures and sign-off runs of release 1.0
     - ``doc/plan.rst``, Timing budget; ``runs/release.rst``, Worst paths (fifth pass)
   * - Clock power. The tree uses ``sg13g2_buf_16`` for every buffer above the leaves (1,791 of
       2,140 in the fifth pass), and takes over a third of the power on the workload.
     - 20.80 of 58.28 mW for A, 20.82 of 58.35 mW for B
     - sign-off runs of release 1.0 (power)
     - ``doc/plan.rst``, Area by cause; ``runs/release.rst``, Release 1.0
   * - The balanced tree misses its skew, clock power and hold buffer targets, each after three
       attempts. Its balance works on placement parasitics, and 23 clock nets that detour round
       the SRAMs carry two to five times their estimated wire after routing.
     - Flip-flop skew 1.213 ns at the slow corner (0.263 ns at the tree step), 0.698 ns at the
       fast corner; clock power 18.91 mW (-9.1% against 20.80); hold buffers 1,288 for A
       against 1,194 and 1,656 for B against 1,317
     - build of beaba7a (``make signoff SIGNOFF_ARGS=--record``) and B's second recording run on
       it
     - ``runs/clock_tree.rst``, Release 1.1 against release 1.0; ``doc/design_review.rst``, Clock
       tree
   * - Release 1.0's Liberty views are faster than the netlist. Their arcs are those of
       ``write_timing_model``: single figures at an ideal clock and data edge, and a clock to
       output without the wire inside the block, so a slower edge or a larger load at the chip
       makes the netlist slower and the view does not follow.
     - A: 2,803, 2,888 and 2,939 of 6,228 compared values faster at the slow, typical and fast
       corners. Clock to output up to 316.6, 232.5 and 168.1 ps faster (7.4, 7.3 and 5.8 ps at
       1 fF and the fastest clock edge), setup up to 442.6, 356.0 and 261.1 ps and hold up to
       310.4, 225.6 and 162.5 ps, each at a 1.2 ns edge. B: not measured.
     - the arc read-back (``scripts/check_views.sh``) on release 1.0's A views
     - ``doc/integration.rst``, Timing views
   * - The Liberty views model the functional mode only. ``scan_en``, ``test_mode`` and
       ``scan_in`` have no arc, so scan timing at the chip needs the netlist, the SPEF and the
       shift-mode constraints.
     - not measured
     - release 1.0's views (``make views`` in the build of 84d73d4)
     - ``doc/integration.rst``, Timing views
   * - One clock-to-output table serves the late and the early arc, and holds the late one, so
       the views are optimistic for the chip's hold checks at the outputs. The read-back reports
       this and does not fail on it. The views' clock tree paths are the model's figures at an
       ideal clock edge.
     - Later than the netlist's earliest by up to 332.8, 199.9 and 124.5 ps at the slow, typical
       and fast corners in release 1.0's A views. In the views of commits 115a5f0 and 97b7763
       from release 1.0's databases: 91.3, 55.9 and 49.0 ps for A, 88.5, 53.1 and 46.5 ps for B.
     - the arc read-back on release 1.0's A views; ``make views`` of 115a5f0 (A) and 97b7763 (B)
       on release 1.0's databases
     - ``doc/integration.rst``, Timing views
   * - Two control mutants of the MADI overflow logic (91 and 92) survive the mutation run. They
       are caught only by the MADI unit bench, which the run does not use, because the mutants
       are placed in the flattened ``afb`` and the unit bench compiles ``afb_madi`` from its own
       file. 91 is equivalent at the ports, and 92 is not reachable at the specified rates.
     - 28 of 30 mutants caught, 18 of 20 in control logic. Applied by hand to ``afb_madi.v``,
       both fail the unit bench.
     - sign-off run of release 1.0 (mutants); ``signoff run --only design,bench,coverage,mutants``
       on the RTL of 9c136a7
     - ``runs/mutants.rst``, Survivors
   * - Survivors 1 (sampler ``word0`` never reset) and 19 (lane loop clock gate) are taken as
       equivalent from the lane schedule and from port traces that match the unmutated design.
       No proof of either was run.
     - the sign-off command's own proof left both undecided
     - the mutation run on the RTL of 9c136a7
     - ``runs/mutants.rst``, Survivors
   * - Sign-off times the standard cells with the platform's copy of their Liberty (release
       0.1.3), and the flow and the views with the kit's (0.1.4), which is slower on these paths.
     - On the fifth pass's database the kit's Liberty reads the worst setup 0.107 ns and the worst
       hold 0.026 ns below the sign-off report. Release 1.0: not measured.
     - ``make worst-paths`` on the fifth pass's database
     - ``runs/release.rst``, Worst paths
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
   * - Release 1.0's build time is not that of a build alone on the machine. A preview
       ``make signoff-b`` ran beside it for its first two hours, 8 threads each on 15 cores.
     - 3 hours 34 minutes: A to GDS 104 minutes, the B ECO 78, each sign-off run about 21. The
       build of b5e7c0c, alone: 80 minutes to A's GDS, 86 for the B ECO.
     - release 1.0; the release build of b5e7c0c
     - ``runs/release.rst``, Release 1.0
   * - The droop at the clock edge has not been analysed. The decoupling is sized from an
       estimate of the cells' own capacitance (0.8 nF) against a budget of 120 mV, and B's
       remaining decoupling after its ECO is not given in pF.
     - A: 397.8 pF in 13,340 cells. B: 13,057 cells. Droop: not measured.
     - the release build of b5e7c0c (A); ``make b-changes`` in release 1.0 (B)
     - ``doc/plan.rst``, Decoupling
   * - The power figure leaves out glitch power, because sign-off takes the activity from a run
       without cell delays.
     - not measured
     - sign-off runs of release 1.0 (power, as its report states)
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
