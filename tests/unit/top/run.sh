#!/usr/bin/env bash
# Smoke test of the whole block in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/top}
jobs=${JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

mapfile -t files < <(sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*$/d' rtl/files.f)
macros=()
for size in 256x64 64x64 256x16 256x48; do
  macros+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.sv tests/models/sg13g2_mux2_1.sv)

if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
    --build-jobs "$jobs" -Mdir "$build/obj" --top-module tb_top_smoke \
    "${files[@]}" "${macros[@]}" tests/unit/top/tb_top_smoke.sv > "$build/build.log" 2>&1; then
  echo "FAIL tb_top_smoke (build, see $build/build.log)"
  exit 1
fi
log=$build/tb_top_smoke.log
if "$build/obj/Vtb_top_smoke" +verilator+error+limit+20 > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^TEST PASS" \
    && ! grep -qE "%Error|TEST FAIL|Assertion failed" "$log"; then
  grep -E "offset|interval|SOLVE" "$log"
  echo "PASS tb_top_smoke"
else
  grep -E "offset|interval|%Error|TEST FAIL|Assertion" "$log" | head -n 20 || true
  echo "FAIL tb_top_smoke (see $log)"
  exit 1
fi
