# port budgets follow the built tree: read the constraints again, then repair
set ::clock_tree_built 1
read_sdc $::env(AFB_HOME)/flow/afb/afb.sdc
estimate_parasitics -placement

# Hold goes first, so that setup repair sees the hold buffers. In one pass the hold
# buffers came last and took back about 0.2 ns of setup.
repair_timing_helper -hold
repair_timing_helper -setup
detailed_placement
check_placement -verbose
