#!/usr/bin/env bash
# Equivalence of a unit with a mutant of it, by eqcheck: mutant_equivalence.sh WORK TOP PATCH [JOB_LINES]
set -u
work=$1
top=$2
patch_file=$(realpath "$3")
extra=${4:+$(realpath "$4")}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1200}
clock=${CLOCK:-clk}
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
             RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  libs="$libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done

rm -rf "$work"
mkdir -p "$work/in" "$work/mutant"
work=$(realpath "$work")

# The mutant is the patch applied to a copy of the RTL
cp -r rtl "$work/mutant/rtl"
patch -s -p1 -d "$work/mutant" < "$patch_file" || { echo "the patch does not apply"; exit 1; }
if diff -rq rtl "$work/mutant/rtl" > /dev/null; then
  echo "the patch changes nothing"
  exit 1
fi
sources=$(sed -e 's|//.*||' -e 's|#.*||' rtl/files.f)
mutant_sources=$(for file in $sources; do echo "$work/mutant/$file"; done)
harness=""
for file in ${HARNESS:-}; do
  harness="$harness $(realpath "$file")"
done
sources="$sources$harness"
mutant_sources="$mutant_sources$harness"

lib_options=()
lib_list=""
for lib in $libs; do
  lib_options+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done

# Reference of the RTL, netlist of the mutant
gatesyn ref --top "$top" "${lib_options[@]}" --findings "$work/in/golden_findings.txt" \
  -o "$work/in/golden.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }
cat > "$work/synth.tcl" <<TCL
set_thread_count $threads
foreach lib {$libs} {
  read_liberty \$lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_rtl -top $top $(echo $mutant_sources)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
synthesize -stages $work/in/stages
write_netlist $work/in/mutant.v
TCL
gatesyn "$work/synth.tcl" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['$clock']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
JOB
if [ -n "$extra" ]; then
  cat "$extra" >> "$work/job.yaml"
fi

cd "$work"
start=$SECONDS
eqcheck --config job.yaml > eqcheck.out 2>&1
code=$?
echo "eqcheck $top with $(basename "$patch_file"): exit $code in $((SECONDS - start)) s"
grep -h "Verdict:" eqcheck.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600
if [ "$code" -ne 0 ]; then
  grep -v "search is at work" eqcheck.out | tail -20
fi
exit $code
