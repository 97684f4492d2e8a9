#!/bin/sh
# builds and runs the bring-up bench of sync_top; extra arguments are plusargs
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/rtl-top/smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module sync_top_smoke --Mdir "$build" -o smoke \
  rtl/sync_pkg.sv $(ls rtl/*.sv | grep -v sync_pkg) \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  tests/unit/sync_top/sg13g2_slgcp_1.v tests/unit/sync_top/sync_top_smoke.sv > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
"$build/smoke" "$@"
