#!/usr/bin/env bash
# Proof that a mutant changes no output of its unit: prove_mutant.sh [--rtl DIR] WORK TOP PATCH [HARNESS...]
set -u
rtl=$(pwd)/rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl=$(realpath "$2")
  shift 2
fi
work=$1
top=$2
patch_file=$(realpath "$3")
shift 3
harness=""
for file in "$@"; do
  harness="$harness $(realpath "$file")"
done
limit=${PROOF_SECONDS:-1800}
root=$(pwd)
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$work"
mkdir -p "$work/mutant"
work=$(realpath "$work")

cp -r "$rtl" "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch_file" || { echo "the patch does not apply"; exit 1; }
if diff -rq "$rtl" "$work/mutant/rtl" > /dev/null; then
  echo "the patch changes nothing"
  exit 1
fi

# The kit's SRAM models are cells to the SystemVerilog reader, so Yosys's own
# reader takes them first
kit="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for macro in 256x64 64x64 256x16 256x48; do
  kit="$kit $sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
done
models="$root/tests/models/sg13g2_slgcp_1.sv $root/tests/models/sg13g2_mux2_1.sv$harness"
sources=$(sed -e 's|//.*||' -e 's|#.*||' "$rtl/files.f")
original=$(for file in $sources; do printf "%s " "$rtl/${file#rtl/}"; done)
mutant=$(for file in $sources; do printf "%s " "$work/mutant/$file"; done)

# Miter of the two copies
# clk2fflogic turns clocks, gated clocks, latches and asynchronous resets into
# logic of one global clock, so the clock inputs toggle freely. Every flop,
# latch and memory word starts at zero, as the sign-off's mutant proofs do.
cat > "$work/miter.ys" <<EOF
read_verilog -DFUNCTIONAL $kit
read_slang --top $top $original $models
hierarchy -top $top
proc
flatten
rename $top gold
design -stash gold
read_verilog -DFUNCTIONAL $kit
read_slang --top $top $mutant $models
hierarchy -top $top
proc
flatten
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory -nomap
opt_clean
memory_map
opt -fast
clk2fflogic
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten
opt -fast
techmap
opt -fast
setundef -zero
setundef -init -zero
aigmap
opt_clean
write_aiger miter.aig
EOF
cd "$work"
yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { grep -i error miter.log | head; exit 1; }
start=$SECONDS
timeout "$limit" yosys-abc -c "read_aiger miter.aig; strash; print_stats; &get; &scorr; &put; print_stats; dprove -r -m -j -F 2 -V 0 -A 8 -E 500" > proof.log 2>&1
code=$?
echo "proof of $top with $(basename "$patch_file"): exit $code in $((SECONDS - start)) s"
grep -E "Networks are|asserted|[Uu]ndecided|SATISFIABLE" proof.log | tail -3
# A miter that signal correspondence empties is decided by one SAT call
grep -q -E "Networks are equivalent|^UNSATISFIABLE" proof.log
