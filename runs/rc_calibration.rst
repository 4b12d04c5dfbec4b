Wire RC calibration against the sign-off extraction
===================================================

On the first full pass, build afb_pass1, the flow's placement estimates (platform RC) gave a worst
core_clk slack of -0.277 ns and the sign-off SPEF -1.731 ns, so repair ran against light loads.

``scripts/rc_fit.py`` read ``6_final.def`` (routed length per layer and via cuts per net) and the
slow-corner SPEF of that build, and wrote ``flow/afb/rc.tcl``. The SPEF net totals carry no pin
caps (``PIN_CAP NONE``) and are the ground plus coupling caps, all counted to ground. The fit
covers 40,942 signal nets and 2,347 clock nets (``USE CLOCK``) longer than 5 um. Metal1 carries
no routing, so it keeps the platform's values.

Fitted values
-------------

=======  =========  ==========  =========  ==========
layer    R fitted   R platform  C fitted   C platform
         (ohm/um)   (ohm/um)    (fF/um)    (fF/um)
=======  =========  ==========  =========  ==========
Metal2   0.454      2.535       0.162      0.169
Metal3   0.445      1.543       0.193      0.183
Metal4   0.440      0.631       0.190      0.166
Metal5   0.442      0.684       0.208      0.086
=======  =========  ==========  =========  ==========

A free fit of the cut resistances gave 20.0 to 20.1 ohm for Via1 to Via4 (platform 2.0 ohm), so
the sign-off values were kept. Resistance fits within 0.3% (10th to 90th percentile of nets).
Capacitance per net, fitted over extracted, has a median of 0.97 and a 10th to 90th percentile
range of 0.79 to 1.26 for signal nets (0.88, 0.74 to 1.13 for clock nets). The spread is local
coupling: long Metal5 nets in the lane logic reach 0.28 fF/um against a Metal5 mean of 0.21.
The typical and fast SPEFs are the same extraction with ``*C_UNIT`` 1.0 and 0.88 pF instead of
1.12, so their caps are 0.89 and 0.79 times the slow ones and their resistances are equal.

Routed length over Steiner length (``estimate_parasitics -placement`` with a unit wire cap) is
1.10 in total for signal nets and 1.08 for clock nets, with medians of 1.01 and 1.00. These factors
and the via resistance per um of wire (2.19 ohm/um signal) are folded into ``set_wire_rc`` only,
which gives 0.209 fF/um and 2.90 ohm/um for signal nets (0.178 fF/um and 2.73 ohm/um for clock
nets) against the platform's 0.173 and 2.07. ``set_layer_rc`` holds neither, because the
global-route estimate sees the detours and vias itself.

``flow/afb/rc.tcl`` is written for the flow's two corners (``make rc-fit``): the resistances are
the same at both, and the capacitances are scaled by the sign-off's interconnect corners, 1.12
times nominal at the slow corner (the fitted values) and 0.88 times at the fast one. The detour
factors were measured once in a scratch OpenROAD session that is not in the repository; the
Makefile passes them to the generator as numbers.

Comparison
----------

OpenROAD with the kit's slow Liberty and the three SRAM slow views read ``6_final.odb`` and the
sign-off's effective SDC of the func mode, with propagated clocks. That SDC gives output loads in
femtofarads without ``set_units``, so it was read under ``set_cmd_units -capacitance fF``. The
worst group was core_clk in every case, at ``g_lane[1].u_lane.mem_wdata[1]$_DFF_P_/D``.

==============================  =========  ===========  ==============
parasitics                      WNS (ns)   TNS (ns)     failing ends
==============================  =========  ===========  ==============
platform RC, placement (a)      -0.277     -0.625       6
rc.tcl without detour factor    -0.649     -15.339      151
rc.tcl, placement (b)           -1.031     -122.267     626
sign-off SPEF, slow (c)         -1.731     -206.821     587
==============================  =========  ===========  ==============

Wire caps in pF, as ``report_net`` gives them:

=========================  =======  =======  ======  ======  ======
net                        Steiner  routed   (a)     (b)     (c)
=========================  =======  =======  ======  ======  ======
``_11249_``, 2 pins        132 um   162 um   0.0228  0.0275  0.0457
``_11413_``, 3 pins        191 um   192 um   0.0330  0.0399  0.0518
``_00002_``, 3 pins        37 um    37 um    0.0064  0.0077  0.0063
``clknet_3_1_0_core_clk``  502 um   1304 um  0.0727  0.0892  0.2954
=========================  =======  =======  ======  ======  ======

Summed over signal nets, (b) is within 1% of the SPEF. The 0.7 ns left on the worst path comes
from dense Metal5 routing in the lane logic beside the context SRAMs and from clock nets that
detour around them, which no uniform per-um value represents.

Not checked
-----------

The flow was not rerun with ``rc.tcl``, and neither the global-route estimate with the new
``set_layer_rc`` values nor hold at the fast corner was compared. Values fitted to slow make
fast-corner wires about 27% heavier than extracted. The sign-off timing of this build read the
platform's copy of the standard-cell Liberty and reported -1.506 ns, not the -1.731 ns above.
