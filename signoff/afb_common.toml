design = "design.json"
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and a slave of single transfers treats NONSEQ and SEQ alike"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request_q", "u_regs.ack_q", "u_core_reset_sync.stage2", "u_regs.irq_q"]
reason = "request and acknowledge levels of the four-phase AHB handshake, the core's alive flag (the released core reset) and the interrupt level, each through an afb_sync in the receiving domain"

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

# the MADI decoder and queue alone, with the checker side held not ready so that the queue overflows
[[extra_bench]]
top = "afb_madi_tb"
files = ["tb/afb_symbol_pkg.sv", "tb/afb_madi_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
timescale = "1ns/1ps"
