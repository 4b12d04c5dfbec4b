#!/bin/sh
# usage: four_state.sh [RTL_ROOT]   RTL_ROOT holds the files of design.json (default: the checkout)
set -e
home=$(cd "$(dirname "$0")/.." && pwd)
root=${1:-$home}
out=${AFB_CHECK_DIR:-$home/build/checks/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' \
  "$root" "$home/design.json")

# the kit's clock gate alone, because Icarus rejects the rest of its cell file
{ echo '`timescale 1ns/10ps'; awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; } > "$out/slgcp.v"
grep -q endmodule "$out/slgcp.v" || { echo "no sg13g2_slgcp_1 in the kit's cell file"; echo "CHECK FAIL"; exit 1; }

sram=$kit/sg13g2_sram/verilog
iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/sim" "$home/scripts/four_state_tb.v" $files "$out/slgcp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "CHECK FAIL"; exit 1; }

timeout 1200 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
grep -v '^ahb \|\$finish' "$out/sim.log" | tail -25
verdict=$(grep '^CHECK ' "$out/sim.log" | tail -1)
[ "$verdict" = "CHECK PASS" ] || { [ "$verdict" = "CHECK FAIL" ] || echo "CHECK FAIL"; exit 1; }
