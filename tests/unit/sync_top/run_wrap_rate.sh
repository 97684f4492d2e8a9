#!/bin/sh
# backward window wraps of sync_top at the front end's real rate. --rtl names another copy of rtl/ and
# --build the build folder, and further arguments are plusargs
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
build=$root/build/rtl-top/wrap_rate
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --build) mkdir -p "$2"; build=$(cd "$2" && pwd); shift 2 ;;
    *) break ;;
  esac
done
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sync_top_wrap_rate --Mdir "$build" -o wrap_rate \
  "$rtl/sync_pkg.sv" $(ls "$rtl"/*.sv | grep -v sync_pkg) \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/sync_top/sg13g2_slgcp_1.v tests/unit/sync_top/sync_top_wrap_rate.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
start=$(date +%s)
"$build/wrap_rate" "$@" | tee "$build/run.log"
echo "run time $(($(date +%s) - start)) s"
grep -q "^WRAP RATE PASS" "$build/run.log"
