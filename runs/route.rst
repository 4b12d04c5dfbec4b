Detailed route and first sign-off
=================================

Detailed routing ran on the global-route database of run 2 (``runs/global_route.rst``) with
``NUM_CORES`` = 8. It reached no violation at its seventh iteration, in 20 minutes::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
        Completing 100% with 0 violations.
    Total wire length = 3250632 um.
    Total number of vias = 369487.

The flow's antenna check then found 8 nets, repaired them with 18 diodes and routed again
(0 violations), and found none after that. Fill cells (``sg13g2_fill_1`` to ``_8``, no decap)
went in after routing, and the GDS was streamed. The whole stage took 26 minutes, and the final
report and GDS another 2.

Figures of the final database
-----------------------------

From ``scripts/layout_figures.sh`` on ``6_final.odb``, with parasitics extracted from the routed
wires (CHECK PASS):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - cell area, SRAMs aside
     - 958,355 um2
     -
   * - utilization (cells and SRAMs over the core)
     - 70.3%
     -
   * - hold buffers
     - 3,008 (5.12% of the cell area)
     -
   * - ``core_clk`` mean / latest latency
     - 1.712 / 1.924 ns
     - 0.752 / 0.847 ns
   * - ``core_clk`` spread over 7,884 registers
     - 0.658 ns
     - 0.294 ns
   * - ``fabric_clk`` spread over 94 registers
     - 0.165 ns
     - 0.070 ns
   * - worst clock-tree slew (limit 1.2 ns)
     - 0.232 ns
     - 0.113 ns

``scripts/scan_shift.sh`` shifted every chain of the final netlist (8 chains, 7,966 flip-flops, 0
wrong bits), ``scripts/four_state.sh`` passed, and ``scripts/topmetal2.py`` found no TopMetal2
shape in the GDS.

Sign-off, first run
-------------------

``signoff run signoff/afb.toml -j 6 --out build/signoff/afb_pass1`` on this database. The failing
items are listed in ``signoff/pending``. The ones that decide the next pass:

The run took 29 minutes and ended::

    SIGNOFF FAIL afb (not signed off): 23 passed; failed: gatesim, structure, crossings, slack, clocks, electrical, record

These passed: lock, design, size, antenna, grid, placement, equiv, rtl, bench, coverage, mutants,
parasitics, corners, routing (no router marker, open or short), drc (0 markers), lvs, power, macros,
ir, goals and the constraint checks. The structure item (``ahb_htrans[0]`` unread) has an
``[[allow]]`` entry since, and passed alone with ``--only structure``. The record item needs a
``--record`` run. Power on the
workload is 58.1 mW at the typical corner. With the grid fed at the assumed TopMetal2 crossings,
the static drop is 0.90 mV on VDD and 0.92 mV on VSS (0.08% of 1.2 V), against 3%.

Setup misses by 1.51 ns at the slow corner, on 384 endpoints (104.9 ns in all), while the flow
saw 0.000 ns after its global-route repair. The worst path runs in lane 1 from
``bits_head[0]`` to the context SRAM's write data ``mem_wdata[1]``, through weak gates that drive
40 to 60 fF each::

    1   43.5987    0.5769    0.6018    4.8355 ^ _39237_/Y (sg13g2_nor2_1)
    1   48.3512    0.5308    0.6829    5.5184 v _39240_/Y (sg13g2_o21ai_1)
    1   49.0616    0.6785    0.7698    6.2882 ^ _39241_/Y (sg13g2_nor2_1)
                                      -1.5062   slack (VIOLATED)

The same database reads -0.28 ns with the placement estimate of the platform's wire RC and -1.20 ns
with the flow's own extraction (``6_final.spef``), so the flow's estimates understate the routed
wires by about a third on these nets. The flow repairs against those estimates, which is why every
earlier stage looked closed.

Seventeen clock buffers drive more than 8 pins (the kit's fanout limit), up to 32, at the root of
small gated branches (``clkbuf_0_g_lane[1].u_lane.u_wdata_gate.gated_clk``). The tree builder
reported these branches with no leaf buffers. One of them, ``u_writer.g_link[0].link_clk``, also
drives registers 600 um away, and five clock pins there see 614 ps of slew at the typical corner
against the limit of 150 ps.

Hold misses by 61 ps at the fast corner on four scan inputs, the paths that global-route repair
left (``event_sub`` to ``g_bits[3].entry[3]`` in lane 2).

Every gate-level run fails from the all-ones start (22 of 22 items), on the synthesized netlist
as well as the final one, with the AHB outputs, the interrupt and the read data not idle at 0 ns
while the fabric reset is low. The random starts were not reported as failing.

The crossing check finds the core's alive flag leaving ``g_lane[4].u_lane.cycle_started``: flat
synthesis merged ``u_regs.alive_q`` with that register, which has the same logic, so the
synchronizer entry for ``u_regs.alive_q`` matches nothing. The RTL must keep the register.

Not covered
-----------

No decks were run outside sign-off. The IR figures come from sign-off's own analysis with the
feed points of ``signoff/afb.toml``. The SRAM timing rests on the kit's Liberty models.
