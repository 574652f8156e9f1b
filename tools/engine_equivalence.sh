#!/usr/bin/env bash
# Equivalence of the region engine with its RTL at an earlier commit, by eqcheck
# usage: tools/engine_equivalence.sh WORK REVISION [LANES]
set -u
work=$1
revision=$2
lanes=${3:-}
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1200}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
liberty=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

rm -rf "$work"
mkdir -p "$work/in" "$work/previous" "$work/current"
work=$(realpath "$work")

# Sources of both commits
files="sdd_pkg.sv sdd_labeler_pkg.sv sdd_labeler_scan.sv sdd_labeler_engine.sv"
for file in $files; do
  git show "$revision:rtl/$file" > "$work/previous/$file" || exit 1
  cp "rtl/$file" "$work/current/$file" || exit 1
done
if [ -n "$lanes" ]; then
  for side in previous current; do
    sed -i -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$work/$side/sdd_pkg.sv"
    grep -q "LANES = $lanes;" "$work/$side/sdd_pkg.sv" || { echo "LANES not set in $side"; exit 1; }
  done
fi

# References of both, and a netlist of the current RTL
for side in previous current; do
  gatesyn ref --top sdd_labeler_engine --findings "$work/in/${side}_findings.txt" -o "$work/in/$side.v" \
    $(for file in $files; do echo "$work/$side/$file"; done) > "$work/${side}_ref.log" 2>&1 \
    || { tail -20 "$work/${side}_ref.log"; exit 1; }
done
gatesyn --top sdd_labeler_engine --lib "$liberty" --lef "$platform/lef/sg13g2_tech.lef" \
  --same-polarity --registers keep --threads "$threads" --stages "$work/in/stages" \
  -o "$work/in/netlist.v" $(for file in $files; do echo "$work/current/$file"; done) > "$work/synth.log" 2>&1 \
  || { tail -20 "$work/synth.log"; exit 1; }

# The netlist against the previous RTL, then against the current one. An
# out-of-range read of a group's slots leaves x in both references, so x is
# taken as any value that serves, as in the block's own proof.
status=0
cd "$work"
for side in previous current; do
  cat > "$side.yaml" <<EOF
input_paths:
  - ['in/$side.v', 'in/$side.v.boxes']
  - ['in/netlist.v', 'in/$side.v.boxes']
verilog_design1_top: 'sdd_labeler_engine'
verilog_design2_top: 'sdd_labeler_engine'
liberty_files: ['$liberty']
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
report_json: '${side}_report.json'
log_file: '$side.log'
threads: $threads
budget_wall_s: $budget
EOF
  start=$SECONDS
  eqcheck --config "$side.yaml" > "$side.out" 2>&1
  code=$?
  echo "eqcheck $side ($revision for previous): exit $code in $((SECONDS - start)) s"
  grep -h "Verdict:" "$side.out" | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600
  if [ "$code" -ne 0 ]; then
    grep -v "search is at work" "$side.out" | tail -20
    status=1
  fi
done
exit $status
