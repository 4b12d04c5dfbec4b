Clock tree
==========

The trial tree (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100) used 2,507 ``sg13g2_buf_16`` and
gave 2.75 ns of mean latency and 0.91 ns of spread between the earliest and latest register at the
slow corner. Its register tree was 10 to 13 buffers deep. The flow now gives the tree builder its
arguments in ``CTS_ARGS``, moves each clock gate to its registers before the tree (``PRE_CTS_TCL``),
and repairs setup once more after legalizing the repair (``POST_CTS_TCL``).

Every figure below was taken from the database that the tree step wrote, in a session of its own
with the kit's slow Liberty (1.08 V, 125 C), the ``func`` constraints, propagated clocks and
placement parasitics. Latency is the late rising arrival at the clock pins of the 7,889
``core_clk`` flip-flops and the 12 SRAM clock pins. Runs A to E are on the placement of the
previous RTL, and the last row is the current RTL with the settings that the flow keeps.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - clock buffers
     - mean latency (ns)
     - earliest / latest (ns)
     - spread (ns)
     - SRAM clock pins (ns)
     - WNS (ns)
   * - trial
     - distance 100 um
     - 2,507
     - 2.75
     - 2.40 / 3.31
     - 0.91
     - 2.62 to 3.04
     -
   * - A
     - distance 200 um, macro clusters of 8 within 150 um
     - 2,141
     - 2.24
     - 1.99 / 2.77
     - 0.78
     - 2.03 to 2.38
     - -0.419
   * - B
     - as A, distance 150 um
     - 2,283
     - 2.59
     - 2.29 / 3.01
     - 0.72
     - 2.51 to 2.74
     - -0.466
   * - C
     - as A, not obstruction-aware
     - 2,141
     - 2.23
     - 1.98 / 2.92
     - 0.94
     - 2.17 to 2.40
     - -0.443
   * - D
     - as C, distance 300 um
     - 2,055
     - 2.16
     - 1.86 / 2.91
     - 1.05
     - 1.95 to 2.40
     - -0.356
   * - E
     - as D, ``buf_8`` leaves, second setup repair
     - 2,055
     - 2.13
     - 1.86 / 2.93
     - 1.07
     - 1.96 to 2.39
     - -0.315
   * - kept
     - as E, clock gates moved to their registers, current RTL
     - 1,999
     - 2.03
     - 1.70 / 2.40
     - 0.70
     - 2.00 to 2.14
     - +0.001

Findings
--------

The register tree in run A was built as an H-tree whose branch points fell inside the context SRAMs.
The obstruction-aware placement pushed those buffers out to the channel east of the SRAMs, and the
last branch level then drove the sampler strip's leaves over 1,000 um of wire (0.3 ns a stage,
127 buffers over 250 um from their driver)::

    clkbuf_leaf_304_core_clk_regs 1130 um from clkbuf_6_0_0_core_clk_regs, 0.328 ns

Without it (run C) the branch buffers stay where the tree wants them and are legalized beside the
SRAMs, and the flip-flops on the ungated tree fall within 0.48 ns of each other. The wider buffer
distance of run D takes two levels off the register tree (path depth 6 to 7, against 8 to 9 in A).

The latest registers in runs C to E were the 32 read-data flip-flops of the aes3 frame buffer,
0.5 ns behind the rest. Their clock gate stood 300 um away from them, so the weak
``sg13g2_slgcp_1`` drove a long wire into the root of its branch. The same placement put lane 2's
event clock gate in the band above the lane's context SRAM, while its registers stood below it, so
the branch crossed the SRAM. Global routing of run D could not detour it (capacity 0, usage 200)::

    Vertical 0 200 200 ('705.6000', '540.0000', '712.8000', '547.2000') net:clknet_0_g_lane\[2\].u_lane.event_clk

``flow/afb/clock_gates.tcl`` now moves every clock gate to the centroid of its registers before the
tree, and legalizes. That removed both.

The SRAM clock pins sit on the tree builder's macro tree together with the clock gates, and the
register tree gets delay buffers at its root to match (six ``delaybuf`` in run D). The SRAM pins
land within the flip-flops' range in every run (2.00 to 2.14 ns against a mean of 2.03 ns in the
kept tree), so they were not moved to the register tree by hand.

``-buf_list`` with ``sg13g2_buf_8`` alone changed nothing, since the builder characterizes with the
largest buffer. ``-sink_clustering_buffer sg13g2_buf_8`` makes the 329 leaves that drive flip-flops
directly ``buf_8``. Every leaf has at most 8 sinks, but the builder gave 17 small gated branches
no leaf buffers at all, and their root buffer drives 16 to 32 pins (``runs/route.rst``), over the
kit's fanout limit of 8. ``flow/afb/clock_fanout.tcl``, sourced first in ``POST_CTS_TCL``, splits
such loads into groups of 8 behind ``buf_8`` buffers by position. On the kept tree's database it
added 42 buffers and left no clock net over 8 loads. It came after the routed database of
``runs/route.rst``, and has not yet run through a whole pass.

The balanced tree
-----------------

Release 1.0's tree came out of the tree step with 0.74 ns of flip-flop skew on placement
parasitics and 1.55 ns on the routed database, and its clock network took 20.80 of the 58.28 mW of
the workload. Its gates saw their clock from 1.2 to 1.9 ns, and their own trees were one to four
levels deep. The tree builder's root buffer, ``sg13g2_buf_16``, was also the buffer of every upper
level of each gate's tree, 1,813 of them. The tree is now built as ``doc/plan.rst`` (Clocking)
describes: 8x and 4x buffers, then ``flow/afb/clock_balance.tcl``.

Each trial below ran the tree step alone (``make do-cts`` of a variant) on the placed database of
the release build of 84d73d4, with the balance in place of the step's own repair, and was read by
``scripts/clock_tree_report.tcl`` at the slow corner on placement parasitics. The power is that
script's clock network power with the slow Liberty and the activity of release 1.0's sign-off
workload, so it compares the trials with each other, not with the sign-off figure.

.. list-table::
   :header-rows: 1

   * - trial
     - tree
     - latency, min / mean / max (ns)
     - flip-flop skew (ns)
     - worst spread within a gate (ns)
     - clock power (mW)
   * - e0
     - release 1.0's settings
     - 1.931 / 2.252 / 2.668
     - 0.737
     - 0.509
     - 16.63
   * - e6
     - 8x root and upper levels, 4x leaves, no fanout split (17 nets over 8 loads)
     - 2.096 / 2.406 / 2.800
     - 0.704
     - 0.458
     - 10.93
   * - b6
     - as e6 with the fanout split, then the balance, gates first
     - 2.714 / 2.817 / 3.167
     - 0.453
     - 0.436
     - 14.52
   * - b7
     - as b6, late leaves hung a level higher
     - 2.714 / 3.018 / 4.073
     - 1.359
     - 0.378
     - 14.57
   * - b8
     - as b6, each leaf to its gate's latest leaf first (kept)
     - 2.729 / 2.833 / 2.943
     - 0.215
     - 0.174
     - 14.79

The 8x buffers alone took a third off the clock power (e6). The balance costs some of it back, in
1,909 cells in b8: 749 ``sg13g2_buf_1``, 212 ``dlygate4sd1_1``, 432 ``dlygate4sd2_1``, 32
``dlygate4sd3_1`` and 484 ``sg13g2_buf_4`` that give a leaf's flip-flops a buffer of their own. The
latest registers of b6 were a gate's far leaves: the checker's output gate sits between two groups
of its registers 400 um apart, and its far leaves came 0.37 ns after the target, which the balance
cannot take out. Hanging such leaves from the net one level up (b7) lengthened their wire more
than it saved and made them later. Balancing every leaf to its own gate's latest first (b8) makes
each gate's registers one point, at the cost of a target 44 ps later.

Balancing at the slow corner leaves b8 with 0.236 ns of skew at the fast corner. The fanout limit
holds on every tree net. The first rounds overshot (a point's cells gave more delay than the light
load suggests), and the rounds that follow remove or shrink the last cell of such a point::

    clock balance core_clk round 5, gate points: 529 points, mean arrival 2.124 to 2.838 ns, target 2.838 ns
    clock balance core_clk round 5: 586 cells added, 0 removed
    clock balance core_clk round 6, gate points: 529 points, mean arrival 2.719 to 3.048 ns, target 2.838 ns
    clock balance core_clk round 6: 39 cells added, 270 removed
    clock balance core_clk round 7, gate points: 529 points, mean arrival 2.574 to 2.942 ns, target 2.838 ns
    clock balance core_clk round 7: 233 cells added, 21 removed
    clock balance core_clk round 8, gate points: 529 points, mean arrival 2.744 to 2.934 ns, target 2.838 ns
    clock balance core_clk round 8: 23 cells added, 32 removed

The routed build of beaba7a
---------------------------

The build of beaba7a (spare cells, the b8 balance) reached 0.263 ns of flip-flop skew at the tree
step, with WNS -0.422 ns and 792 hold buffers there against release 1.0's -0.384 ns and 959. On its
routed database with the route ECO's SPEF, ``make clock-report``'s script gave:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - release 1.0, slow
     - beaba7a, slow
     - release 1.0, fast
     - beaba7a, fast
   * - ``core_clk`` latency, min / mean / max
     - 1.666 / 2.116 / 3.219
     - 2.453 / 2.766 / 3.665
     - 0.732 / 0.934 / 1.647
     - 1.012 / 1.128 / 1.710
   * - ``core_clk`` flip-flop skew
     - 1.553
     - 1.213
     - 0.916
     - 0.698
   * - worst spread within a gate
     - 0.994
     - 1.068
     - 0.665
     - 0.619

The skew missed its target of 0.50 ns, and the cause is the wire of a few long branches. Over all
4,414 clock nets the extracted wire capacitance equals the estimate (64.9 pF each), but 23 nets
carry more than twice their estimate and over 100 fF. They are the branches that cross the column
of frame buffers or the context SRAMs, which block Metal1 to Metal4, and detour round them. The
latest register, ``u_writer.entry_word[26]`` at 3.665 ns, hangs from the writer's entry gate,
whose registers sit on both sides of the frame buffers::

    clknet_2_0_0_u_writer.entry_clk: extracted 459.4 fF, estimated 111.1 fF
    clkbuf_2_0_0_u_writer.entry_clk/X at 2.057 ns -> clkbuf_4_3__f_u_writer.entry_clk/A at 2.464 ns, slew 0.815 ns
    clknet_2_1_0_u_checker.out_clk: extracted 441.1 fF, estimated 93.5 fF

``runs/afb_clock_tree.png`` is that database's tree (``make clock-image``): the gates, the trunk
and the leaf clusters, with the long branches across the frame buffer column on the east side.

The balance on placement parasitics cannot see such a detour. A third attempt balanced again after
the global route, on the routed nets, after making the driver of each clock net with more than
150 fF of routed wire (29 of them) a 16x buffer. It ran on the tree step of the build of beaba7a
and did not get through the global route:

- ``insert_buffer`` stopped on ``EST-0104`` (inconsistent parasitics state) at the first delay cell
  on global-route parasitics, twice, once with the balance's edits inside an incremental global
  route and once outside it;
- with the cells put in through the database instead, the legalizer crashed (signal 11 in
  ``dpl::Opendp::updateDbInstLocations``) inside the incremental global route that followed the
  first round, which had added 111 cells.

The attempt is not in the flow. Its first round measured the leaves from 2.611 to 3.931 ns on the
global routes, which puts the detoured branches about 1 ns after the rest before routing.

Release 1.1 against release 1.0
-------------------------------

Every column comes from ``make clock-report`` (``scripts/clock_tree_report.sh``), one session a
corner, on A's routed database with the parasitics of its sign-off run and, at the typical corner,
that run's workload activity. Release 1.0 is the release build of 84d73d4, release 1.1 the release
build of 0b6ca10. The record is A of the build of beaba7a, whose figures release 1.1's record holds
(``runs/release.rst``, Release 1.1); the release build differs from it from the tree step's repair
on (``runs/release.rst``, Release 1.1: the build of 0b6ca10).

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - release 1.0
     - the record
     - release 1.1
   * - ``core_clk`` latency, min / mean / max (ns)
     - slow
     - 1.666 / 2.116 / 3.219
     - 2.453 / 2.766 / 3.665
     - 2.449 / 2.775 / 3.654
   * -
     - typical
     - 1.073 / 1.362 / 2.242
     - 1.531 / 1.716 / 2.436
     - 1.529 / 1.720 / 2.426
   * -
     - fast
     - 0.732 / 0.934 / 1.647
     - 1.012 / 1.128 / 1.710
     - 1.010 / 1.128 / 1.701
   * - ``core_clk`` flip-flop skew (ns); target at most 0.50 slow
     - slow / typical / fast
     - 1.553 / 1.169 / 0.916
     - 1.213 / 0.905 / 0.698
     - 1.206 / 0.897 / 0.691
   * - worst spread within one gate (ns)
     - slow / typical / fast
     - 0.994 / 0.808 / 0.665
     - 1.068 / 0.799 / 0.619
     - 1.053 / 0.790 / 0.613
   * - ``fabric_clk`` flip-flop skew (ns)
     - slow
     - 0.080
     - 0.083
     - 0.082
   * - tree cells
     -
     - 3,004: 1,813 ``buf_16``, 495 ``buf_8``, 487 dummy inverters, 208 gates, 1 diode
     - 4,972: 1 ``buf_16`` (the root), 1,943 ``buf_8``, 863 ``buf_4``, 805 ``buf_1``, 641 delay
       cells, 501 dummy inverters, 208 gates, 10 diodes
     - as the record's
   * - clock power, workload (mW)
     - typical
     - 21.116
     - 19.186 (-9.1%)
     - 19.209 (-9.0%)
   * - flip-flop clock pins
     -
     - 1.808
     - 1.838
     - 1.838
   * - SRAM clock pins
     -
     - 0.009
     - 0.009
     - 0.009
   * - clock gates
     -
     - 0.779
     - 0.778
     - 0.778
   * - tree buffers and delay cells
     -
     - 14.566
     - 11.997 (-2.569)
     - 11.998 (-2.568)
   * - wire
     -
     - 3.953
     - 4.564 (+0.611)
     - 4.586 (+0.633)
   * - sign-off's clock group (mW)
     - typical
     - 20.80
     - 18.91 (-9.1%)
     - 18.93 (-9.0%)

The script's total reads 1.5% above sign-off's clock group in each database (21.12 against 20.80
in release 1.0, 19.19 against 18.91 in the record, 19.21 against 18.93 in release 1.1). The difference is the standard cells' Liberty: the script reads the kit's,
as the flow does, and sign-off reads the platform's older copy. With that copy
(``make clock-report CLOCK_LIBERTY=platform`` on the same databases and sign-off runs) the totals
equal sign-off's::

    release 1.0: figure clock_power_mw 20.798  flop_pins 1.695  gates 0.746  buffers 14.393  wire 3.954
    the record:  figure clock_power_mw 18.907  flop_pins 1.723  gates 0.745  buffers 11.867  wire 4.563
    release 1.1: figure clock_power_mw 18.929  flop_pins 1.723  gates 0.745  buffers 11.867  wire 4.585

The buffers and the flip-flop pins carry the difference; the wire's share does not change. The
skew moves by 10 ps at most (release 1.0: 1.543 against 1.553 ns at the slow corner; the record
and release 1.1: 1.213 and 1.206 ns with either). The targets are judged on sign-off's figure. The 8x buffers took 2.6 mW out of the buffers; 0.6 mW of it went back into wire, since the
balanced tree has 1,968 more cells and nets. The lines of the reports behind the table (slow
corner, then the typical corner's power)::

    release 1.0: figure core_clk_latency_min_ns 1.666   max 3.219   figure core_clk_flop_skew_ns 1.553
                 FAIL: core_clk flip-flop skew 1.553 ns over 0.50 ns
                 figure clock_power_mw 21.116  flop_pins 1.808  gates 0.779  buffers 14.566  wire 3.953
    the record:  figure core_clk_latency_min_ns 2.453   max 3.665   figure core_clk_flop_skew_ns 1.213
                 FAIL: core_clk flip-flop skew 1.213 ns over 0.50 ns
                 figure clock_power_mw 19.186  flop_pins 1.838  gates 0.778  buffers 11.997  wire 4.564
    release 1.1: figure core_clk_latency_min_ns 2.449   max 3.654   figure core_clk_flop_skew_ns 1.206
                 FAIL: core_clk flip-flop skew 1.206 ns over 0.50 ns
                 figure clock_power_mw 19.209  flop_pins 1.838  gates 0.778  buffers 11.998  wire 4.586

By unit at the slow corner (release 1.1), the spread comes from a few late leaves, not from whole
regions. Each unit's earliest flip-flop lies between 2.449 and 2.556 ns, and the latest of the
writer (3.654 ns), of the unnamed logic (3.389 ns) and of lane 0 (3.383 ns) are the detoured
branches of the previous section::

    clock      unit          flops     min    mean     max    skew
    core_clk   checker         387   2.544   2.721   3.304   0.759
    core_clk   lane0           994   2.518   2.841   3.383   0.865
    core_clk   lane1          1002   2.552   2.858   3.320   0.768
    core_clk   lane2          1008   2.529   2.904   3.195   0.666
    core_clk   lane3          1002   2.556   2.738   3.192   0.636
    core_clk   lane4          1009   2.475   2.705   2.928   0.453
    core_clk   madi            788   2.491   2.738   3.015   0.524
    core_clk   other           873   2.491   2.805   3.389   0.898
    core_clk   registers       514   2.513   2.667   2.924   0.411
    core_clk   writer          595   2.449   2.621   3.654   1.206
    fabric_clk bridge           94   1.071   1.118   1.153   0.082

The three targets that the tree misses, each after three attempts:

.. list-table::
   :header-rows: 1

   * - target
     - best figure
     - attempts
     - cause
   * - ``core_clk`` flip-flop skew at most 0.50 ns, slow corner
     - 1.206 ns in release 1.1, 1.213 ns in the record (1.0: 1.553 ns)
     - gates first (b6, 0.453 ns at the tree step); leaves first, then gates (b8, kept: 0.215 ns at
       the tree step, 1.213 ns routed); a second balance on the global routes (stopped on
       ``EST-0104``, then a legalizer crash)
     - 23 clock nets detour round the SRAMs with two to five times their estimated wire, which the
       balance on placement parasitics does not see
   * - clock power at least 10% below 20.80 mW (at most 18.72 mW)
     - 18.93 mW in release 1.1 (-9.0%), 18.91 mW in the record
     - 8x upper levels and 4x leaves (e6 to b8, kept); 2x leaves (b9: 14.53 mW against b8's
       14.79 mW by this script at the slow corner on placement parasitics, but 0.414 ns of skew
       at the tree step, over its 0.40 ns gate); dummy loads left out of the leaf count (K4:
       14.40 mW, 458 fewer ``buf_4``, but 0.367 ns of skew against 0.215 ns)
     - the balance's 1,968 extra cells and their wire take back 0.6 of the 2.6 mW that the 8x
       buffers saved; the two cheaper trees each cost more skew than they save power
   * - hold buffers no more than release 1.0's (A 1,194, B 1,317)
     - A 1,288, B 1,676 in release 1.1 (A 1,288, B 1,656 in the record)
     - the three skew attempts above, since the hold buffers follow the routed skew
     - the detoured branches clock some registers up to 1.2 ns after their neighbours, and hold
       repair pads the paths that they capture

The build of e41a0a2
--------------------

The build of the lane mends (``runs/release.rst``, Recovery lane mends) keeps the same tree
structure. ``make clock-report`` on its A database with the parasitics and workload of A's
recording run, one session a corner:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``core_clk`` latency, min / mean / max (ns)
     - 2.375 / 2.696 / 3.312
     - 1.480 / 1.679 / 2.152
     - 0.982 / 1.106 / 1.479
   * - ``core_clk`` flip-flop skew (ns)
     - 0.937
     - 0.672
     - 0.498
   * - worst skew between clock gates (ns)
     - 0.838
     - 0.623
     - 0.474
   * - tree cells, the 208 clock gates included
     - 4,970
     - 4,970
     - 4,970

At the typical corner the report gives 19.050 mW of clock power with the kit's Liberty (flip-flop
pins 1.843, gates 0.779, buffers 11.971, wire 4.448 mW); sign-off's clock group, with the platform's
Liberty, is 18.776 mW in A's recording run at 41a5ee8, 9.7% below release 1.0's 20.80 mW against
the target of 10% (18.72 mW). The skew stays over its 0.50 ns target. It is lower than release
1.1's 1.206 ns on a different placement, and no change to the tree made it so. The report fails on
the skew, as it is meant to.

The build of ea47bfe
--------------------

The same placed tree with the clock nets routed on Metal3 to Metal5 (``runs/release.rst``, Clock
nets on their own layers). ``make clock-report`` on its A database with the parasitics and
workload of A's recording run, one session a corner:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - ``core_clk`` latency, min / mean / max (ns)
     - 2.364 / 2.697 / 3.170
     - 1.474 / 1.679 / 1.956
     - 0.977 / 1.108 / 1.302
   * - ``core_clk`` flip-flop skew (ns)
     - 0.806
     - 0.482
     - 0.325
   * - worst skew between clock gates (ns)
     - 0.396
     - 0.267
     - 0.202
   * - tree cells, the 208 clock gates and 3 diodes included
     - 4,977
     - 4,977
     - 4,977

At the typical corner the report gives 19.003 mW of clock power with the kit's Liberty (flip-flop
pins 1.843, gates 0.779, buffers 11.981, wire 4.390 mW); sign-off's clock group, with the platform's
Liberty, is 18.727 mW in A's recording run, 9.97% below release 1.0's 20.80 mW against the target of
10% (18.72 mW). The skew fell from 0.937 to 0.806 ns at the slow corner and the worst skew between
clock gates from 0.838 to 0.396 ns, with no change to the tree: the clock nets' routes are shorter
where they had gone round the frame buffers. The skew stays over its 0.50 ns target, and the report
fails on it, as it is meant to.

The clean build of 5145622
--------------------------

A from a clean build of the same flow (``runs/release.rst``, The clean build of 5145622 with the
B ECO of 8fd9d4f), and B from its ECO. ``make clock-report`` on each database with the parasitics
and workload of its recording run:

.. list-table::
   :header-rows: 1

   * - figure
     - A slow
     - A typical
     - A fast
     - B slow
     - B typical
     - B fast
   * - ``core_clk`` latency, min / mean / max (ns)
     - 2.365 / 2.698 / 3.177
     - 1.474 / 1.680 / 1.960
     - 0.977 / 1.108 / 1.302
     - 2.367 / 2.702 / 3.169
     - 1.476 / 1.683 / 1.957
     - 0.978 / 1.110 / 1.305
   * - ``core_clk`` flip-flop skew (ns)
     - 0.812
     - 0.486
     - 0.325
     - 0.802
     - 0.481
     - 0.327
   * - worst skew between clock gates (ns)
     - 0.396
     - 0.268
     - 0.203
     - 0.426
     - 0.285
     - 0.214

Both have the tree's 4,977 cells; B's ECO keeps the clock nets. At the typical corner the report
gives 19.007 mW of clock power for A with the kit's Liberty (flip-flop pins 1.843, gates 0.779,
buffers 11.981, wire 4.394 mW) and 19.023 mW for B; sign-off's clock group, with the platform's
Liberty, is 18.731 mW for A (9.94% below release 1.0's 20.80 mW, the target 10%, 18.72 mW) and
18.748 mW for B. The report fails on the skew over 0.50 ns, as it is meant to.

Timing after the tree
---------------------

The repair in the tree step reported +0.006 ns in run E, while the same database read -0.315 ns
in a separate session. The difference was the Liberty: the platform folder of the flow holds
release 0.1.3 of the standard cells, which times these paths about 0.3 ns faster than the kit's
0.1.4. Run E's database timed with the platform's copy gave +0.006 ns. The flow now reads the
kit's Liberty at every corner (``SLOW_LIB_FILES``, ``FAST_LIB_FILES``, ``TYP_LIB_FILES`` in
``flow/afb/config.mk``), so that its loads are at least those of sign-off, which reads the
platform's copy.

Legalizing the repaired cells moved some by over 100 um in the trial tree step. A second setup
repair after that legalization found 19 endpoints again in the kept run and closed them::

    [INFO RSZ-0094] Found 19 endpoints with setup violations.
        final |       0 |       4 |        0 |      0 |     1 |    +0.0% |    0.001 |      -10.3 |        0.0 |      0 | g_lane\[2\].u_lane.loop_ctx\[57\]$_DFF_PN0_/D
    worst slack max 0.001
    worst slack min 0.032

Hold repair in the kept run inserted 2,249 buffers.

Not covered
-----------

The figures rest on placement parasitics and on the kit's Liberty models. The spread is the
difference between the earliest and the latest register, not a skew between related registers.
Runs A to E were measured on the RTL before the per-lane schedule registers, so their WNS is
not comparable with the kept run's.
