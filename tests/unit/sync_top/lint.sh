#!/bin/sh
# lint of sync_top with Verilator and a read by Yosys; an argument names another checkout to check
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "${1:-$here/../../..}" && pwd)
build=$here/../../../build/rtl-top/lint
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
cd "$root"
files="rtl/sync_pkg.sv $(ls rtl/*.sv | grep -v sync_pkg | tr '\n' ' ')"

verilator --lint-only -Wall --top-module sync_top -DFUNCTIONAL \
  "$here/lint.vlt" $(ls tests/unit/*/lint.vlt | grep -v sync_top) $files \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$here/sg13g2_slgcp_1.v"

yosys -q -l "$build/read.log" -p "
  read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
  read_slang $files --top sync_top
  hierarchy -check -top sync_top"
echo "lint and read clean"
