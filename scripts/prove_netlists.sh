#!/usr/bin/env bash
# Equivalence of two flat netlists with registers paired by name, by Yosys and ABC
# usage: scripts/prove_netlists.sh WORK REFERENCE CANDIDATE "LIBERTY..."
set -u
work=$1
reference=$(realpath "$2")
candidate=$(realpath "$3")
liberty=$4
threads=${THREADS:-4}
sweep_conflicts=${SWEEP_CONFLICTS:-1000}
group_budget=${GROUP_BUDGET_S:-600}
root=$(pwd)
start=$SECONDS

verdict() {
  echo "netlist equivalence: $1 in $((SECONDS - start)) s"
  [ "$1" = "EQUIVALENT" ]
  exit $?
}

rm -rf "$work"
mkdir -p "$work/groups"
cd "$work"

# Miter
# scan_out is tied low in the synthesized netlists and scan_en is held low,
# as in the other equivalence jobs.
lib_options=()
for lib in $liberty; do
  lib_options+=(--liberty "$lib")
done
python3 "$root/scripts/paired_miter.py" "$reference" "$candidate" miter.v "${lib_options[@]}" \
  --clock core_clk --constant scan_en=0 --remove-port scan_out --points points.txt > miter.log 2>&1 \
  || { tail -5 miter.log; verdict "UNDECIDED (no miter, see miter.log)"; }
cat miter.log

# The cells' library comes first and gives the gates their functions; the
# macros' libraries after it only declare cells, which the miter has cut.
read_cells=""
for lib in $liberty; do
  if [ -z "$read_cells" ]; then
    read_cells="read_liberty -ignore_miss_func $lib;"
  else
    read_cells="$read_cells read_liberty -lib $lib;"
  fi
done
yosys -q -l yosys.log -p "$read_cells read_verilog miter.v; hierarchy -top miter; flatten; opt_clean; check -assert;
  techmap; opt -fast; aigmap; opt_clean; write_aiger -map miter.map miter.aig" > /dev/null 2>&1 \
  || { grep -i error yosys.log | head -5; verdict "UNDECIDED (Yosys did not build the miter)"; }

# Sweeping
# One pass of SAT sweeping settles nearly every compare point. The rest are
# products whose partial-product trees differ between the two syntheses;
# each register's bits are then proved alone.
yosys-abc -c "&r miter.aig; &fraig -C $sweep_conflicts; &w swept.aig" > sweep.log 2>&1 \
  || { tail -5 sweep.log; verdict "UNDECIDED (the sweep did not run)"; }
python3 "$root/scripts/miter_outputs.py" swept.aig points.txt miter.map groups.txt \
  || verdict "NOT EQUIVALENT"

# Open registers
prove_group() {
  first=$1
  count=$2
  name=$3
  file=groups/$first
  timeout "$group_budget" yosys-abc -c "&r swept.aig; &cone -O $first -R $count; &w $file.aig; read $file.aig; strash; iprove" \
    > "$file.log" 2>&1
  result=$(grep -o -e "^UNSATISFIABLE" -e "^SATISFIABLE (output = [0-9]*)" "$file.log" | head -1)
  case $result in
    SATISFIABLE*) result="SATISFIABLE at $(sed -n "$((first + ${result//[^0-9]/} + 1))p" points.txt)" ;;
  esac
  echo "$first $count $name ${result:-UNDECIDED}"
}
export -f prove_group
export group_budget
xargs -a groups.txt -P "$threads" -L 1 bash -c 'prove_group "$@"' _ > groups.result

sort -n groups.result > groups.sorted
proved=$(grep -c " UNSATISFIABLE$" groups.sorted)
total=$(wc -l < groups.txt)
echo "open registers proved one by one: $proved of $total"
if grep -q " SATISFIABLE" groups.sorted; then
  grep " SATISFIABLE" groups.sorted | head -5
  verdict "NOT EQUIVALENT"
fi

# Registers still open
# Each is proved again case by case on the state bits that the cases table
# gives for it, or else bit by bit. A case or bit that times out leaves the
# register undecided.
grep " UNSATISFIABLE$" groups.sorted > registers.result
while read -r first count name _; do
  python3 "$root/scripts/prove_register.py" swept.aig points.txt miter.map "$root/scripts/prove_netlists_cases.txt" \
    "$first" "$count" "$name" --work "registers/$first" --threads "$threads" \
    --case-budget "${CASE_BUDGET_S:-900}" --bit-budget "${BIT_BUDGET_S:-300}" > "registers.$first.log" 2>&1
  last=$(tail -1 "registers.$first.log")
  [[ $last =~ ^"$first $count $name "(UNSATISFIABLE|SATISFIABLE|UNDECIDED) ]] \
    || last="$first $count $name UNDECIDED (see registers.$first.log)"
  echo "$last" | tee -a registers.result
done < <(grep -v " UNSATISFIABLE$" groups.sorted)

proved=$(grep -c " UNSATISFIABLE" registers.result)
echo "open registers proved: $proved of $total"
if grep -q " SATISFIABLE" registers.result; then
  grep " SATISFIABLE" registers.result | head -5
  verdict "NOT EQUIVALENT"
fi
if [ "$proved" -ne "$total" ]; then
  grep -v " UNSATISFIABLE" registers.result | head -5
  verdict "UNDECIDED"
fi
verdict "EQUIVALENT"
