include = ["signoff/afb_b.limits.toml", "signoff/afb_common.toml", "signoff/afb_power.toml"]

# B stepping: the ECO of flow/afb/eco_b.tcl on A's routed database ('make b-eco')
[files]
synth = "build/flow/results/ihp-sg13g2/afb/base/6_final.v"
odb = "build/flow/results/ihp-sg13g2/afb/b/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/afb/b/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/afb/base/6_final.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "B is a hold and transition ECO on A's routed database: only standard cells are added, resized and moved; macro places and the supply shapes are compared by scripts/compare_frozen.tcl"

[[mode]]
name = "func"
sdc = ["constraints/afb_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afb_b_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "A's final netlist, the reference here, has the scan chains; scan flops are swapped in at the floorplan and stitched by location after global placement; scan_en low selects every functional input, and test_mode gates scan_out"
