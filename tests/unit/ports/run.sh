#!/usr/bin/env bash
# Port rules of the whole block in Verilator: [LANES=8] run.sh [--rtl DIR] [--build DIR] [TEST ...]
# Exit status 0 is a pass, 1 a failure that a test reported, 2 a test that could not run.
set -euo pipefail
trap 'exit 2' ERR

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/ports
build=$root/build/unit_ports
jobs=${JOBS:-4}
rtl=$root/rtl
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(realpath "$2"); shift 2 ;;
    --build) build=$(realpath -m "$2"); shift 2 ;;
    *) break ;;
  esac
done
cd "$root"

if [ ! -f "$rtl/files.f" ]; then
  echo "NOT RUN: no files.f in $rtl"
  exit 2
fi
if [ -z "${PDK_ROOT:-}" ]; then
  echo "NOT RUN: PDK_ROOT is not set"
  exit 2
fi
tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_core_reset_ports tb_control_reset_tile tb_status_busy)
fi
mkdir -p "$build"

mapfile -t files < <(sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*$/d' -e "s|^rtl/|$rtl/|" "$rtl/files.f")

# LANES=8 runs against a copy of the package with that lane count
if [ -n "${LANES:-}" ]; then
  build=$build/lanes$LANES
  mkdir -p "$build"
  package=$build/sdd_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$LANES;/" "$rtl/sdd_pkg.sv" > "$package"
  if ! grep -q "LANES = $LANES;" "$package"; then
    echo "NOT RUN: no lane count in $rtl/sdd_pkg.sv"
    exit 2
  fi
  for index in "${!files[@]}"; do
    if [ "${files[$index]}" = "$rtl/sdd_pkg.sv" ]; then
      files[$index]=$package
    fi
  done
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
macros=()
for size in 256x64 64x64 256x16 256x48; do
  macros+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.sv tests/models/sg13g2_mux2_1.sv)
for file in "${files[@]}" "${macros[@]}"; do
  if [ ! -f "$file" ]; then
    echo "NOT RUN: missing $file"
    exit 2
  fi
done

status=0
for test in "${tests[@]}"; do
  if [ ! -f "$here/$test.sv" ]; then
    echo "NOT RUN: no test $test"
    status=2
    continue
  fi
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --build-jobs "$jobs" -Mdir "$build/$test" --top-module "$test" +incdir+"$here" \
      "${files[@]}" "${macros[@]}" "$here/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "NOT RUN: $test did not build, see $build/$test.build.log"
    status=2
    continue
  fi

  log=$build/$test.log
  "$build/$test/V$test" +verilator+error+limit+20 > "$log" 2>&1 || true
  grep -vE "^(- |TEST |NOT RUN)" "$log" | grep -vE "^\s*$" || true
  verdict=$(grep -E "^TEST (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [[ $verdict == "TEST PASS"* ]] && ! grep -qE "%Error|FAIL|NOT RUN|Assertion failed" "$log"; then
    echo "PASS $test"
  elif [[ $verdict == "TEST FAIL"* ]] && ! grep -q "NOT RUN" "$log"; then
    echo "FAIL $test (see $log)"
    [ $status -eq 2 ] || status=1
  else
    grep -E "NOT RUN|%Error" "$log" | head -n 5 || true
    echo "NOT RUN: $test ended without a result (see $log)"
    status=2
  fi
done
exit $status
