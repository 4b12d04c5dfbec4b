#!/bin/sh
# usage: scan_shift.sh DESIGN   DESIGN is a database (.odb), whose netlist is written first, or a netlist
set -e
home=$(cd "$(dirname "$0")/.." && pwd)
design=${1:?usage: scan_shift.sh DESIGN.odb or NETLIST.v}
out=${AFB_CHECK_DIR:-$home/build/checks/scan_shift}
threads=${AFB_THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
mkdir -p "$out"
rm -rf "$out/obj" "$out/chains.svh"
fail() { echo "$1"; echo "CHECK FAIL"; exit 1; }
[ -f "$design" ] || fail "no file $design"

# netlist
case "$design" in
  *.odb)
    netlist=$out/netlist.v
    printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$out/write_netlist.tcl"
    timeout 600 openroad -no_init -no_splash -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
      || { tail -5 "$out/write_netlist.log"; fail "netlist not written from $design"; } ;;
  *)
    netlist=$design ;;
esac

# cell models from the kit's Liberty
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "no cell models from Liberty"
models="$out/cells.v $home/scripts/scan_cells.v $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"

# chains traced from scan_out back to scan_in
python3 "$home/scripts/scan_chains.py" "$netlist" "$out/chains.svh" $models || fail "chains broken or missing"

# shift simulation
timeout 1200 verilator --binary --timing -j "$threads" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -I"$out" --Mdir "$out/obj" "$home/scripts/scan_shift_tb.sv" "$netlist" $models \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$out/build.log" 2>&1 || { grep -m 10 -i error "$out/build.log"; fail "simulation not built"; }
timeout 600 "$out/obj/Vscan_shift_tb" > "$out/sim.log" 2>&1 || true
grep -v '^- ' "$out/sim.log" | grep -v '\$finish' | tail -30
verdict=$(grep '^CHECK ' "$out/sim.log" | tail -1)
[ "$verdict" = "CHECK PASS" ] || { [ "$verdict" = "CHECK FAIL" ] || echo "CHECK FAIL"; exit 1; }
