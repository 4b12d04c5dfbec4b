include = ["signoff/afb.limits.toml", "signoff/afb_common.toml", "signoff/afb_power.toml"]

[files]
synth = "build/flow/results/ihp-sg13g2/afb/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/afb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/afb/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement; scan_en low selects every functional input, and test_mode gates scan_out"
