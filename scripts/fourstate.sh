#!/bin/sh
# Four-state reset simulation in Icarus: exits 0 only on FOURSTATE PASS
# usage: scripts/fourstate.sh [OUT_DIR] [+reset=0]
set -eu
out=${1:-build/fourstate}
shift || true
mkdir -p "$out"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -o "$out/fourstate.vvp" -s emip_fourstate_tb \
  scripts/fourstate_tb.v $files \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v" 2>"$out/compile.log" || {
  cat "$out/compile.log"
  echo "FOURSTATE FAIL: compile"
  exit 1
}

vvp -n "$out/fourstate.vvp" "$@" >"$out/run.log" 2>&1 || true
tail -n 8 "$out/run.log"
grep -q "^FOURSTATE PASS" "$out/run.log"
