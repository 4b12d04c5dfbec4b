Lane timed alone
================

The recovery lane was synthesized and timed on its own before integration, as the plan's
"Timing budget" section requires. The lane chosen is the largest one at five lanes (``LANE=2``,
``LANES=5``, seven ports). The scripts are in ``flow/lane_standalone/``, and they are run from the
root of the repository::

    yosys -c flow/lane_standalone/synth.tcl
    sta -no_init -exit flow/lane_standalone/time.tcl

Synthesis flattens the lane, maps its flip-flops with ``dfflibmap`` and its logic with ABC's delay
script (``abc_speed.script`` of the installed flow) at ``-D 7142``, all against the slow corner
(1.08 V, 125 C). The 64x64 context SRAM is a black box that is timed from its slow Liberty model.
Timing uses an ideal clock at 7.142 ns, 0.21 ns setup uncertainty, a 5% late derate and no wire load.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells (one SRAM, 22 clock gates, 993 flip-flops)
     - 4,036
   * - area, SRAM included
     - 133,261 um2 (36.5% of it sequential)
   * - context loop, ``loop_ctx`` to ``loop_ctx``
     - 4.284 ns arrival, slack 2.405 ns
   * - worst path into ``loop_ctx`` (from ``swap_q``)
     - 4.521 ns arrival, slack 2.168 ns
   * - worst register path of the lane
     - SRAM ``A_DOUT`` to ``rdata_q``, 5.408 ns arrival, slack 1.319 ns
   * - WNS / TNS
     - 0.000 / 0.000

The worst path into the loop starts at the registered swap-in select, passes the swap-in mux, the
compare of the run count against the pre-decoded limits and both run steps, and ends on a bit of
the subframe shift register::

    Startpoint: swap_q_sg13g2_dfrbpq_1_Q
    Endpoint: loop_ctx_sg13g2_dfrbpq_1_Q_35
       0.280    0.280 ^ swap_q_sg13g2_dfrbpq_1_Q/Q (sg13g2_dfrbpq_1)
       0.229    4.521 ^ next_ctx_sg13g2_a221oi_1_Y_2/Y (sg13g2_a221oi_1)
      -0.243    6.689   library setup time
               2.168   slack (MET)

Its logic after the clock-to-output is 4.24 ns. The flow's scan flip-flop adds about 0.18 ns of
multiplexer in front of each D pin, which leaves 1.99 ns of slack on this path. The loop therefore
fits the 5.5 ns logic budget with about 1.3 ns to spare, and the lane stays single-cycle. The two-port
interleave is not taken.

The SRAM read path is fixed by the macro (5.15 ns, 5.41 ns with the derate) and has no logic, so
placement can only shorten it by keeping ``rdata_q`` at the macro's pins.

Not covered
-----------

These figures come from a netlist without placement, wires, clock tree or scan, so they are an
estimate for the plan's decision only. The trial placement of the whole block, with its 5%
criterion, is a separate run. The SRAM timing rests on the kit's Liberty model.
