include = "signoff/afb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/afb/base/1_2_yosys.v"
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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement; scan_en low selects every functional input, and test_mode gates scan_out"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_regs.ack_q", "u_regs.alive_q", "u_regs.irq_q"]
reason = "request and acknowledge levels of the four-phase AHB handshake, the core's alive flag and the interrupt level, each through an afb_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.xaddr", "u_bridge.xwrite", "u_bridge.xwdata", "u_regs.xrdata"]
reason = "request fields held from before the request rises until the acknowledge rises, and read data held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "the chip's unsynchronized core reset, released through u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift"]
reason = "test_mode passes the core reset around u_core_reset_sync, so the tester drives it as a timed input"
