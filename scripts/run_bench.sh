#!/usr/bin/env bash
# Builds the top-level testbench in Verilator and runs each of its runs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# A patched copy (SOURCE_DIR=build/v2) is built from its own files but run
# from the project root, as sign-off runs it, so the bench reads the root's
# tests/cases.
source=""
if [ -n "${SOURCE_DIR:-}" ]; then
  source=${SOURCE_DIR%/}/
fi
build=${BENCH_BUILD:-build/bench}
period=6.896
only=""
simulator=0
while [ $# -gt 0 ]; do
  case "$1" in
    --only) only="$2"; shift 2 ;;
    --period) period="$2"; shift 2 ;;
    --simulator) simulator=1; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

# Runs, from design.json once it exists
runs=()
if [ -f "${source}design.json" ]; then
  while IFS= read -r line; do
    runs+=("$line")
  done < <(python3 -c 'import json; [print(p) for p in json.load(open("'"${source}"'design.json"))["bench"]["plusargs"]]')
else
  runs=("+test=workload" "+test=backpressure" "+test=registers" "+test=malformed" "+test=labels"
        "+test=fallback" "+test=events" "+test=reset_core" "+test=reset_control" "+test=reset_both"
        "+test=dense_maps")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "no runs found" >&2
  exit 1
fi

# File list
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
{
  echo "+define+FUNCTIONAL"
  for macro in 256x64 64x64 256x16 256x48; do
    echo "$sram/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "${source}tests/models/sg13g2_slgcp_1.sv"
  echo "${source}tests/models/sg13g2_mux2_1.sv"
  grep -v '^ *//' "${source}rtl/files.f" | grep -v '^ *$' | sed "s|^|${source}|"
  echo "${source}tb/rubavu_sdd_tb.sv"
} > "$build/files.f"
while read -r file; do
  case "$file" in
    +*) ;;
    *) if [ ! -f "$file" ]; then echo "missing source $file" >&2; exit 1; fi ;;
  esac
done < "$build/files.f"

# Build
echo "building the testbench"
if ! verilator --binary --timing -Wno-fatal -j 3 --top-module rubavu_sdd_tb \
    -f "$build/files.f" -Mdir "$build/verilator" > "$build/build.log" 2>&1; then
  tail -30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run one simulation and judge its log. The simulator's own closing lines
# (those starting with "- ") follow $finish and are not the bench's.
passed=0
failed=0
total_start=$(date +%s%N)

elapsed() {
  awk -v start="$1" -v now="$(date +%s%N)" 'BEGIN { printf "%.1f", (now - start) / 1e9 }'
}

judge() {
  local label="$1" log="$2" status="$3" seconds="$4"
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" \
      && ! grep -qE '^%Error|\$error|Assertion failed' "$log"; then
    printf "PASS  %-34s %6.1f s\n" "$label" "$seconds"
    passed=$((passed + 1))
  else
    printf "FAIL  %-34s %6.1f s  exit %s\n" "$label" "$seconds" "$status"
    grep -E '^ERROR|watchdog|%Error' "$log" | head -5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [[ "$name" != *"$only"* ]]; then
    continue
  fi
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout 600 "$build/verilator/Vrubavu_sdd_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  judge "$name" "$log" "$status" "$(elapsed "$start")"
  grep '^FIGURE' "$log" | sed 's/^/      /'

  # The four-state simulator's command lives with the other tool settings
  if [ "$simulator" -eq 1 ]; then
    BENCH_SIMULATOR=${BENCH_SIMULATOR:-tools/four_state.sh}
    if [ -z "${BENCH_SIMULATOR:-}" ]; then
      printf "FAIL  %-34s no simulator command in BENCH_SIMULATOR\n" "$name (four-state)"
      failed=$((failed + 1))
      continue
    fi
    log="$build/$name.four_state.log"
    start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout 3600 $BENCH_SIMULATOR -f "$build/files.f" --top rubavu_sdd_tb $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    judge "$name (four-state)" "$log" "$status" "$(elapsed "$start")"
  fi
done

printf "all runs took %.1f s\n" "$(elapsed "$total_start")"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
