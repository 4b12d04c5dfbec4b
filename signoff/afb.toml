include = "signoff/afb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/afb/base/1_synth.v"
odb = "build/flow/results/ihp-sg13g2/afb/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/afb/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/afb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afb_shift.sdc"]
