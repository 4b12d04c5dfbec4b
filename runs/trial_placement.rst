Trial placement
===============

The first placements of the whole block at full size, with ``LANES`` = 5, on the RTL as first
integrated. They were made with ``make ci-flow``, ``make place`` and ``make cts`` on 8 threads,
and timed at the slow corner (1.08 V, 125 C, 5% derate, 0.21 ns setup uncertainty) with placement
parasitics, and with ideal clocks before the clock tree. The plan's criterion is a slow-corner WNS
no worse than -0.357 ns (5% of the period).

First synthesis
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (buffers and ties aside)
     - 31,177
   * - of which flip-flops / clock gates
     - 7,887 / 208
   * - all cells (9 SRAMs, 7,392 ABC buffers and 2 ties included)
     - 38,580
   * - area, SRAMs included
     - 1,256,002 um2
   * - standard cells without the ABC buffers / SRAMs
     - 596,017 um2 / 590,500 um2

The planned size is 32,000 cells, so the logic count lies 2.6% under it, and five lanes stay the
nearest setting. The core that 54% of the synthesized area gives (ABC buffers removed first) is
2,199.4 x 994.1 um (2.21 to 1). Scan replacement then raises the utilization to 61% and global
placement to 63.8%.

Results
-------

Run 1 is the flow as first written. Run 2 buffers the scan ports. Run 3 places the scan output gates
beside their ports and sets ``PLACE_DENSITY`` to 0.70. Its clock tree step (``make cts``) adds the
flow's first timing repair. Run 4 repairs hold before setup in that step, on a later RTL whose lane
and checker had changed (32,022 logic cells, 1,264,094 um2 with the SRAMs).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - GP overflow
     - cell area (um2)
     - utilization
   * - 1
     - global placement
     - -1.118
     - -59.4
     - -0.637
     - 0.099
     -
     - 63.8%
   * - 1
     - detailed placement
     - -0.428
     - -3.59
     - -0.639
     -
     -
     -
   * - 2
     - detailed placement
     - -0.427
     - -2.88
     - -0.639
     -
     -
     -
   * - 3
     - global placement
     - -0.375
     - -4.11
     - -0.642
     - 0.099
     -
     - 63.8%
   * - 3
     - detailed placement
     - -0.513
     - -6.54
     - -0.640
     -
     - 801,841
     - 63.7%
   * - 3
     - clock tree, repaired
     - -0.206
     - -2.87
     - 0.012
     -
     - 967,790
     - 71.3%
   * - 4
     - detailed placement
     - -0.411
     - -7.72
     - -0.636
     -
     - 811,262
     - 63.6%
   * - 4
     - clock tree, repaired
     - -0.365
     - -5.87
     - 0.019
     -
     - 976,751
     - 71.2%

Hold before the clock tree step is shown with ideal clocks and no hold repair. Global placement
figures come before ``repair_design`` and carry unbuffered long wires. After the tree, timing uses
propagated clocks (2.5 to 3.0 ns of latency) and the port budgets against the registers' mean
arrival. The tree step inserted 2,373 hold buffers (38,750 um2, 4.0% of the cell area, mostly on
SRAM data and bit-mask inputs and on scan inputs) and left 43 setup endpoints failing::

    [INFO RSZ-0094] Found 770 endpoints with setup violations.
        final |       3 |     123 |       37 |      0 |    22 |    +0.1% |   -0.002 |      -10.4 |       -0.0 |     10 | u_bridge.xwdata\[26\]$_DFF_P_/SCE
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2373 hold buffers.

The hold buffers come after the setup repair in the same command and take back about 0.2 ns.

Detailed placement misses the plan's criterion (-0.513 ns against -0.357 ns) in run 3, and the
block after the clock tree meets it (-0.206 ns). The worst paths of both are in the lanes.

In run 4 the repair step itself ended at +0.006 ns with no failing endpoint, but the database that
the step writes, timed again after legalization, gives -0.365 ns on 102 endpoints, just past the
criterion. Its worst path is new with the changed lane: ``g_lane[1].u_lane.bits_head[0]`` to
``g_lane[1].u_lane.mem_wdata[60]``, 6.28 ns of logic through 17 cells, six of them ``buf_1``
repair buffers at 0.3 to 0.6 ns each, with the capture clock 0.54 ns earlier than the launch
clock. Hold repair inserted 2,332 buffers (38,081 um2, 3.9% of the cell area).

Failing paths
-------------

After detailed placement in run 1, 47 endpoints fail, in three groups.

The checker's issue select misses by 0.43 ns. The path runs from ``u_checker.phase_q`` through
17 levels of the round-robin pick over the seven queues into ``u_checker.issue_entry_q[13]``, and
ends with two long wires, an ``a221oi_1`` that drives 0.06 pF (0.86 ns) and an ``a22oi_1`` behind a
buffer pair::

    Startpoint: u_checker.phase_q$_DFF_PN0_
    Endpoint: u_checker.issue_entry_q[13]$_DFF_P_
         7    0.09    0.45    0.44    1.32 v place21195/X (sg13g2_buf_1)
         1    0.06    1.15    0.86    6.40 ^ _51425_/Y (sg13g2_a221oi_1)
                                     6.97   data arrival time
                                    -0.43   slack (VIOLATED)

The same select logic also ends in ``u_checker.sram_enable_q`` (-0.28 ns, from
``u_checker.issue_valid_q``) and ``u_checker.sram_read_q`` (-0.16 ns).

The lanes' event paths miss by up to 0.38 ns, from ``g_lane[4].u_lane.swap_q`` to
``g_lane[4].u_lane.event_valid`` and ``event_error`` through the swap-in mux and about 28 levels
of the run decoder, and the same in lane 1 (-0.29 ns).

The context loop itself misses by up to 0.18 ns (``loop_ctx[62]`` of lane 2, and bits 29 to 62 of
lane 4). Its worst start point is ``g_lane[4].u_lane.swap_q`` even for lane 2: flat synthesis
merged the lanes' identical schedule registers (``swap_q`` and ``decode_slot_q`` of all five lanes
are one flip-flop each), so the swap-in select of every lane crosses the lane bands through a chain
of six buffers (2.4 ns). At global placement the worst path was the merged
``g_lane[4].u_lane.decode_slot_q[1]`` driving lane 0's decoder, 800 um away. Each lane needs its
own copy of these registers (a ``keep`` attribute, or a per-lane difference in the RTL) before
the loop can be judged from placement.

Run 3 shows the same. After detailed placement its worst path runs from
``g_lane[4].u_lane.swap_q`` to ``g_lane[2].u_lane.loop_ctx[61]`` (-0.513 ns): 2.57 ns of buffer
tree and wire to reach lane 2, then 4.50 ns through the swap-in mux and the loop. After the clock
tree the worst paths run from the merged ``g_lane[4].u_lane.decode_slot_q[0]`` into the decoders of
lanes 0 and 2 (``decode_gap_one`` -0.21 ns, ``decode_limit_two[4]`` -0.20 ns), and from
``g_lane[4].u_lane.fetch_slot_q[1]`` to ``g_lane[4].u_lane.stage_two[4]`` (-0.16 ns)::

    Startpoint: g_lane[4].u_lane.decode_slot_q[0]$_DFF_PN0_
    Endpoint: g_lane[0].u_lane.decode_gap_one$_DFF_PN0_
                              2.97    2.97   clock network delay (propagated)
                                      9.46   data arrival time
                              2.76    9.90   clock network delay (propagated)
                                     -0.21   slack (VIOLATED)

Other findings
--------------

The flow's own gate (``scripts/check_placed.tcl``) failed on the first placed database with
9,846 unconnected supply pins: the buffers that timing-driven placement adds, and the scan output
gates, had no supply connection until ``global_connect`` was added after stitching.

The scan output gates were placed at their chains' last flip-flops, so the test-mode net spanned the
die (0.71 pF) and broke the 1.2 ns transition limit at five gates (1.34 ns worst). Run 3 places
them beside their ports, with buffers on every scan port.

Global placement raised the target density from 0.62 to 0.67 (GPL-0302), because keep-outs take
part of the free area. ``PLACE_DENSITY`` is 0.70 from run 3 on.

The aes3 frame buffer's ``B_DOUT[23]`` to ``B_DOUT[26]`` drive 0.07 pF against the macro's 0.06 pF
limit, and its ``A_DIN[3]`` sees 0.69 ns against 0.60 ns. Repair at later stages must clear them.

Not covered
-----------

No routing or extraction, so the figures rest on placement parasitics. The SRAM timing rests on the kit's
Liberty models.
