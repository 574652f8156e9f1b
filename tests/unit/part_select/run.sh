#!/usr/bin/env bash
# Readings of part_select.sv as written and as Yosys writes it back
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/part_select}
four_state=${BENCH_SIMULATOR:-$root/tools/four_state.sh}
rm -rf "$build"
mkdir -p "$build"
cd "$build"

# Yosys's reading, written back as Verilog as the mutant bench has it simulated
yosys -q -p "read_slang $here/part_select.sv; proc; opt_clean; pmuxtree; bwmuxmap; write_verilog -noattr read_back.v"
grep -E '^  assign' read_back.v

for source in "$here/part_select.sv" read_back.v; do
  name=$(basename "$source" .sv)
  name=${name%.v}
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_part_select \
    --Mdir "verilator_$name" "$source" "$here/tb_part_select.sv" > "verilator_$name.log" 2>&1
  echo "Verilator, $name"
  "./verilator_$name/Vtb_part_select" | grep -E '^(base|WRONG)'
  printf '%s\n' "$source" "$here/tb_part_select.sv" > "files_$name.f"
  echo "four-state simulator, $name"
  $four_state -f "files_$name.f" --top tb_part_select | grep -E '^(base|WRONG)'
done
