# Global routing's limits: the layer adjustments that placement also reads, and a layer range of
# its own for the clock nets (PRE_GLOBAL_ROUTE_TCL, and the route and B ECOs' incremental routing).
#
# With one range for every net, the global router took clknet_4_10_0_core_clk_regs from its
# buffer north of frame buffer aes3 round the west end of frame buffers aes3 and madi0 to its
# four loads south of madi0: 2,527 um of guide for 591 um of half perimeter, a slew of 1.32 ns at
# global route and 0.905 to 0.931 ns at the loads once extracted, over the B stepping's 0.9 ns.
# With the clock nets on Metal3 to Metal5 the same placed tree routes that net in 1,061 um of
# guide, down the channel east of the frame buffers (slew 0.33 ns at global route), and the worst
# setup slack before the global-route repair rises from -6.01 to -1.45 ns.
source $::env(AFB_HOME)/flow/afb/fastroute.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
