#!/usr/bin/env bash
# Unit tests of the tile loader, tile path, register file, reset synchronizer
# and clock divider, each built and run in Verilator.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/infra/unit}
jobs=${JOBS:-2}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"
cd "$root"

# LANES=4 runs against a copy of the package with the other lane count
package=rtl/sdd_pkg.sv
if [ -n "${LANES:-}" ]; then
  build=$build/lanes$LANES
  mkdir -p "$build"
  package=$build/sdd_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$LANES;/" rtl/sdd_pkg.sv > "$package"
  grep -q "LANES = $LANES;" "$package"
fi

declare -A sources
sources[tb_tile_loader]="rtl/sdd_tile_loader.sv"
sources[tb_tile_path]="rtl/sdd_tile_loader.sv rtl/sdd_tile_store.sv rtl/sdd_sequencer.sv rtl/sdd_sram_256x64.sv \
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
sources[tb_axil_regs]="rtl/sdd_axil_regs.sv rtl/sdd_clock_divider.sv rtl/sdd_reset_sync.sv"
sources[tb_reset_clock]="rtl/sdd_clock_divider.sv rtl/sdd_reset_sync.sv"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(tb_tile_loader tb_tile_path tb_axil_regs tb_reset_clock)
fi

failed=0
for test in "${tests[@]}"; do
  log=$build/$test.log
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
      --build-jobs "$jobs" -Mdir "$build/$test" --top-module "$test" \
      "$package" ${sources[$test]} rtl/sdd_clock_gate.sv tests/models/sg13g2_slgcp_1.sv tests/models/sg13g2_mux2_1.sv \
      "tests/unit/infra/$test.sv" > "$build/$test.build.log" 2>&1; then
    echo "FAIL $test (build, see $build/$test.build.log)"
    failed=1
    continue
  fi
  if "$build/$test/V$test" +verilator+error+limit+20 > "$log" 2>&1 && tail -n 5 "$log" | grep -q "^TEST PASS" && ! grep -qE "%Error|TEST FAIL|Assertion failed" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (see $log)"
    grep -E "%Error|TEST FAIL|Assertion" "$log" | head -n 10 || true
    failed=1
  fi
done
exit $failed
