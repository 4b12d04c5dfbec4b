# branches over the kit's fanout limit
source $::env(AFB_HOME)/flow/afb/clock_fanout.tcl
detailed_placement

# port budgets follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb.sdc
estimate_parasitics -placement

# Hold goes first, so that setup repair sees the hold buffers. In one pass the hold
# buffers came last and took back about 0.2 ns of setup.
repair_timing_helper -hold
repair_timing_helper -setup
detailed_placement

# Setup repair can string dozens of buffers on one side path and then fail on it: after the
# tree of the frozen RTL, 40 rebuffer cells in a row made the worst path (-0.86 ns), and a
# second repair with buffering strung 50 new ones on the same MADI path (-2.96 ns). Chains of
# four or more go, hold is repaired again, and the later setup repairs only size, swap, clone
# and remove buffers.
estimate_parasitics -placement
if {[afb_remove_buffer_chains rebuffer 4]} {
  estimate_parasitics -placement
  repair_timing_helper -hold
}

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
