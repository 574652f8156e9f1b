#!/usr/bin/env bash
# Verilator lint of the whole RTL at both lane counts, with the kit's SRAM models
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/lint}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# A patched copy (SOURCE_DIR=build/v2) is linted in its own folder
cd "$root/${SOURCE_DIR:-}"

mapfile -t files < <(sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*$/d' rtl/files.f)
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL lint: $file is listed in rtl/files.f but missing"
    exit 1
  fi
done

# Waivers, each with its reason
cat > "$build/waivers.vlt" <<EOF
\`verilator_config
// Kit models are read as they ship, and the cell model is a stand-in
lint_off -file "$sram/*"
lint_off -file "*/tests/models/*"
// The fraction width names the coefficient format, which the lanes apply by position
lint_off -rule UNUSEDPARAM -file "*/sdd_pkg.sv" -match "*COEF_FRACTION*"
// The labeler counts rows and groups itself and has no use for row_last
lint_off -rule UNUSEDSIGNAL -file "*/sdd_labeler_input.sv" -match "*class_tag*"
EOF

# The kit's cell model uses unnamed primitive instances, which Verilator
# rejects, so the clock gate is linted against the behavioural model.
macros=()
for size in 256x64 64x64 256x16 256x48; do
  macros+=("$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
macros+=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tests/models/sg13g2_slgcp_1.sv tests/models/sg13g2_mux2_1.sv)

status=0
for lanes in 8 4; do
  mkdir -p "$build/lanes$lanes"
  package=$build/lanes$lanes/sdd_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\\1$lanes;/" rtl/sdd_pkg.sv > "$package"
  grep -q "LANES = $lanes;" "$package"
  list=("${files[@]/#rtl\/sdd_pkg.sv/$package}")
  log=$build/lint_lanes$lanes.log
  if verilator --lint-only -Wall +define+FUNCTIONAL --top-module rubavu_sdd \
      "$build/waivers.vlt" "${list[@]}" "${macros[@]}" > "$log" 2>&1; then
    echo "PASS lint at $lanes lanes"
  else
    echo "FAIL lint at $lanes lanes (see $log)"
    grep -E "^%(Warning|Error)" "$log" | head -n 40 || true
    status=1
  fi
done
exit $status
