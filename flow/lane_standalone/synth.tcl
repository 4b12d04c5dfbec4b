yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
set out build/lane/standalone
if {[info exists ::env(OUT_DIR)]} {
  set out $::env(OUT_DIR)
}
file mkdir $out

# the lane of seven ports, the SRAM as a black box from its Liberty
read_liberty -lib $cells
read_liberty -lib $sram
read_verilog rtl/afb_clock_gate.v rtl/afb_sram_ctx.v rtl/afb_lane.v
chparam -set LANE 2 -set LANES 5 afb_lane
hierarchy -check -top afb_lane

synth -flatten -top afb_lane
opt_clean -purge

# flip-flops, then logic in ABC's delay mode at the core period
set dont_use {-dont_use sg13g2_dfrbp_2 -dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1}
dfflibmap -liberty $cells {*}$dont_use
opt
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 6.0"
close $constr
abc -D 7142 -constr $out/abc.constr -script $::env(FLOW_HOME)/scripts/abc_speed.script -liberty $cells {*}$dont_use
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
setundef -zero
opt_clean -purge
autoname

tee -o $out/stat.txt stat -liberty $cells -liberty $sram
write_verilog -noattr -noexpr $out/afb_lane.v
