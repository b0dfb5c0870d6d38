#!/bin/sh
# Token sweep in Verilator: exits 0 on SWEEP PASS, 1 on SWEEP FAIL, 2 when it cannot run
# usage: scripts/token_sweep.sh PATCH [OUT_DIR] [+first=N +last=N +stride=N +seed=N]
set -eu
patch_file=${1:?usage: scripts/token_sweep.sh PATCH [OUT_DIR] [plusargs]}
out=${2:-build/token_sweep}
shift
[ $# -gt 0 ] && shift
threads=${THREADS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

broken() {
  echo "SWEEP ERROR: $1"
  exit 2
}
command -v verilator >/dev/null || broken "no verilator"
[ -f "$patch_file" ] || broken "no patch $patch_file"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || broken "no file list in design.json"

# The copy: every RTL file with the patch applied and its modules renamed
target=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$patch_file" | head -1)
rm -rf "$out/copy"
mkdir -p "$out/copy/rtl"
cp $files "$out/copy/rtl/"
patch -s -d "$out/copy" -p0 < "$patch_file" || broken "$patch_file does not apply to $target"
sed -i 's/\bemip_/m92_emip_/g' "$out"/copy/rtl/*.v

verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module emip_token_sweep_tb -Mdir "$out/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  scripts/token_sweep_tb.sv scripts/token_sweep_models.v $files "$out"/copy/rtl/*.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  >"$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; broken "compile, see $out/compile.log"; }

"$out/obj/Vemip_token_sweep_tb" "$@" >"$out/run.log" 2>&1 || true
grep -v "^- " "$out/run.log" | tail -n 6
grep -q "^SWEEP PASS" "$out/run.log" && exit 0
grep -q "^SWEEP FAIL" "$out/run.log" && exit 1
broken "the run ended without a verdict, see $out/run.log"
