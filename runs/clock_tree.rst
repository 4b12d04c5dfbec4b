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
