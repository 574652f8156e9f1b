#!/usr/bin/env bash
# Equivalence of a version-2 netlist, by eqcheck: the patched RTL against
# its island synthesis, and the frozen synthesized netlist with the patch
# against the version-2 netlist
# usage: tools/eqcheck_v2.sh WORK RTL_LIST "LIBERTY..." ISLAND_NETLIST ISLAND_STAGES PATCHED_SYNTH V2_NETLIST PATCH
set -u
work=$1
rtl_list=$2
liberty=$3
island=$4
island_stages=$5
patched=$6
netlist=$7
patch=$8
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
# scan_out is tied low in the RTL and driven by the chains in the layout, so
# both sides lose it and scan_en is held low. The new flops sit on spares,
# so they take their register names from the patch before they are paired.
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
python3 scripts/netlist_without_ports.py "$island" "$work/in/island.v" --port scan_out || exit 1
python3 scripts/netlist_without_ports.py "$patched" "$work/in/synth.v" --port scan_out || exit 1
python3 scripts/eco_register_names.py "$netlist" "$work/named.v" --patch "$patch" > "$work/names.txt" || exit 1
python3 scripts/netlist_without_ports.py "$work/named.v" "$work/in/route.v" --port scan_out || exit 1
rm "$work/named.v"
cp -r "$island_stages" "$work/in/island_stages"

# Jobs
# rtl_island takes the RTL job of the base with the island synthesis and its
# stages as hints; route pairs registers as the base's does, with the new
# flops' mux before D read as their clock gate's enable. The patched RTL
# against the frozen synthesized netlist with the patch stays undecided in
# the lanes' products after 30 minutes, because the frozen synthesis stages
# no longer lead from this RTL, so that link is left to sign-off's rtl check.
sed -e "s|@LIBERTY@|$lib_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  -e "s|in/synth.v|in/island.v|" -e "s|in/stages|in/island_stages|" -e "s|rtl_report|rtl_island_report|" -e "s|'rtl.log'|'rtl_island.log'|" \
  "$root/tools/eqcheck_rtl.yaml" > "$work/rtl_island.yaml"
sed -e "s|@LIBERTY@|$lib_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
  -e "s|^registers: paired|registers: paired\nclock_gates: as_enables|" \
  "$root/tools/eqcheck_route.yaml" > "$work/route.yaml"

status=0
cd "$work"
for job in rtl_island route; do
  start=$SECONDS
  eqcheck --config $job.yaml > $job.out 2>&1
  code=$?
  echo "eqcheck $job: exit $code in $((SECONDS - start)) s"
  grep -h "Verdict:" $job.out | sed -e 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' | cut -c1-600
  if [ "$code" -ne 0 ]; then
    grep -v "search is at work" $job.out | grep "diagnosis" | cut -c1-400 | head -8
    status=1
  fi
done
exit $status
