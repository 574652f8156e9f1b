#!/usr/bin/env bash
# Whole-block tests in Verilator: run.sh [--rtl DIR] [TEST ...]
# Exit status 0 is a pass, 1 a failure that a test reported, 2 a test that could not run.
set -euo pipefail
trap 'exit 2' ERR

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/top}
jobs=${JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$root"

rtl=$root/rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl=$(realpath "$2")
  shift 2
fi
if [ ! -f "$rtl/files.f" ]; then
  echo "NOT RUN: no files.f in $rtl"
  exit 2
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_top_smoke)
fi
mkdir -p "$build"

mapfile -t files < <(sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*$/d' -e "s|^rtl/|$rtl/|" "$rtl/files.f")
macros=()
for size in 256x64 64x64 256x16 256x48; do
  macros+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.sv tests/models/sg13g2_mux2_1.sv)

status=0
for test in "${tests[@]}"; do
  if [ ! -f "tests/unit/top/$test.sv" ]; then
    echo "NOT RUN: no test $test"
    status=2
    continue
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --build-jobs "$jobs" -Mdir "$build/$test" --top-module "$test" \
      "${files[@]}" "${macros[@]}" "tests/unit/top/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "NOT RUN: $test did not build, see $build/$test.build.log"
    status=2
    continue
  fi

  log=$build/$test.log
  "$build/$test/V$test" +verilator+error+limit+20 > "$log" 2>&1 || true
  grep -E "^(tile|interval|SOLVE|window|gated)" "$log" || true
  if tail -n 5 "$log" | grep -q "^TEST PASS" && ! grep -qE "%Error|TEST FAIL|Assertion failed" "$log"; then
    echo "PASS $test"
  elif grep -qE "TEST FAIL|Assertion failed in" "$log"; then
    grep -E "%Error|TEST FAIL|FAIL " "$log" | head -n 20 || true
    echo "FAIL $test (see $log)"
    [ $status -eq 2 ] || status=1
  else
    tail -n 10 "$log"
    echo "NOT RUN: $test ended without a result (see $log)"
    status=2
  fi
done
exit $status
