#!/bin/sh
# Scan flush of the final netlist in Verilator: exits 0 only on SCAN FLUSH PASS
# usage: scripts/scan_flush.sh [NETLIST] [CHAIN_REPORT] [OUT_DIR]
# SCAN_CASE names a sed script that spoils a copy of the netlist first.
set -eu
netlist=${1:-build/emip/6_final.v}
chains=${2:-build/emip/3_scan.chains.rpt}
out=${3:-build/scan_flush}
threads=${THREADS:-4}
mkdir -p "$out"
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib

fail() {
  echo "SCAN FLUSH FAIL: $1"
  exit 1
}
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain report $chains"
command -v verilator >/dev/null || fail "no verilator"

if [ -n "${SCAN_CASE:-}" ]; then
  sed -f "$SCAN_CASE" "$netlist" >"$out/netlist.v"
  netlist=$out/netlist.v
fi

# Expected lengths from the stitching report
awk '$1 ~ /^[0-9]+$/ && NF >= 2 { length_of[$1] = $2; count++ }
  END {
    if (count != 8) exit 1
    printf "localparam int LENGTH [8] = \047{"
    for (chain = 0; chain < 8; chain++) printf "%s%d", (chain ? ", " : ""), length_of[chain]
    print "};"
  }' "$chains" >"$out/scan_lengths.vh" || fail "chain report $chains does not list eight chains"

# Cell models from Liberty; the SRAMs are empty shells, since shift never reads them.
# Every flop output gets 1 ns of delay: with none, a flop behind a clock gate or a clock
# buffer is triggered after its driver has already taken the new value.
yosys -q -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells_zero.v" \
  >"$out/yosys.log" 2>&1 || fail "cell models, see $out/yosys.log"
sed 's/^\( *\(if ([^)]*) \|else \)\?[A-Za-z_0-9]* \)<= /\1<= #1 /' "$out/cells_zero.v" >"$out/cells.v"
grep -q '<= #1 ' "$out/cells.v" || fail "no flop model was given a delay"
yosys -q -p "read_liberty -lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/macros.v" \
  >>"$out/yosys.log" 2>&1 || fail "macro shells, see $out/yosys.log"

verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module emip_scan_flush_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --output-split 20000 -I"$out" \
  scripts/scan_flush_tb.sv scripts/scan_flush_models.v "$out/cells.v" "$out/macros.v" "$netlist" \
  >"$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compile"; }

"$out/obj/Vemip_scan_flush_tb" >"$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q "^SCAN FLUSH PASS" "$out/run.log"
