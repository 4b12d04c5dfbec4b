# branches over the kit's fanout limit, and the SRAMs' clocks taken early
source $::env(AFB_HOME)/flow/afb/clock_fanout.tcl
afb_advance_sram_clocks
detailed_placement

# gated and ungated branches to one latency, the SRAMs their advance ahead of it
source $::env(AFB_HOME)/flow/afb/clock_balance.tcl
afb_balance_clock core_clk 4 0.04

# the route starts only with the skew well inside its target of 0.50 ns at the slow corner
estimate_parasitics -placement
lassign [afb_clock_spread core_clk] early late
set limit [expr {[info exists ::env(AFB_CTS_SKEW_LIMIT)] ? $::env(AFB_CTS_SKEW_LIMIT) : 0.40}]
puts [format "clock tree: core_clk flip-flops from %.3f to %.3f ns, skew %.3f ns" $early $late [expr {$late - $early}]]
if {$late - $early > $limit} { error [format "core_clk flip-flop skew %.3f ns over %.2f ns" [expr {$late - $early}] $limit] }

# port budgets follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb.sdc
estimate_parasitics -placement

# Hold goes first, so that setup repair sees the hold buffers. In one pass the hold
# buffers came last and took back about 0.2 ns of setup.
# Setup repair with buffering strings dozens of rebuffer cells in a row on one side path here:
# after the tree of the frozen RTL, 40 on a MADI link 1 path made the worst path (-0.86 ns), and a
# second repair with buffering strung 50 more on the same path. Setup repair after the tree only
# sizes, swaps, clones and removes buffers; the global route's repair buffers long nets.
repair_timing_helper -hold
repair_timing_helper -setup -skip_buffering
detailed_placement

# Legalizing the repaired cells moved some by over 100 um and cost up to 0.36 ns, so
# setup is repaired once more on the legal placement.
estimate_parasitics -placement
repair_timing_helper -setup -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
