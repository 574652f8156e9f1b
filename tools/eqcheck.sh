#!/usr/bin/env bash
# Equivalence of the routed netlist with the RTL, in two proofs by eqcheck
# usage: tools/eqcheck.sh WORK SYNTH_NETLIST ROUTE_NETLIST STAGES RTL_LIST "LIBERTY..."
set -u
work=$1
synth=$2
route=$3
stages=$4
rtl_list=$5
liberty=$6
threads=${THREADS:-4}
budget=${EQCHECK_BUDGET_S:-1800}
root=$(pwd)

# eqcheck refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs in in/.
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/in"

# Reference and netlists
# The RTL ties scan_out low and the netlists drive it from the chains, so
# both sides lose that port, and scan_en is held low in the proofs.
lib_options=()
lib_list=""
for lib in $liberty; do
  lib_options+=(--lib "$lib")
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
sources=$(sed -e 's|//.*||' -e 's|#.*||' "$rtl_list")
gatesyn ref --top rubavu_sdd "${lib_options[@]}" --remove-port scan_out \
  --findings "$work/in/rtl_findings.txt" -o "$work/in/rtl.v" $sources > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
python3 scripts/netlist_without_ports.py "$synth" "$work/in/synth.v" --port scan_out || exit 1
python3 scripts/netlist_without_ports.py "$route" "$work/in/route.v" --port scan_out || exit 1
cp -r "$stages" "$work/in/stages"

for job in rtl route; do
  sed -e "s|@LIBERTY@|$lib_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
    "$root/tools/eqcheck_$job.yaml" > "$work/$job.yaml"
done

# RTL against the synthesized netlist, then that against the routed one
status=0
cd "$work"
for job in rtl route; do
  start=$SECONDS
  eqcheck --config $job.yaml > $job.out 2>&1
  code=$?
  echo "eqcheck $job: exit $code in $((SECONDS - start)) s"
  grep -h "Verdict:" $job.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600
  if [ "$code" -ne 0 ]; then
    grep -v "search is at work" $job.out | tail -20
    status=1
  fi
done
exit $status
