#!/usr/bin/env bash
# Landing checks: sign-off's source checks, the survivors' unit tests, the reset and status fault tests, version 2's bench, survivors' tests and fault tests, the flow at full size with its route checks and equivalence, early sign-off and the floorplan targets
set -u
cd "$(dirname "$0")/.."

if [ ! -e build ]; then
  mkdir build
fi

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# A signoff run passes only with the verdict that its scope allows, where
# OPEN means that every failure is listed in signoff/pending.
# signoff_partial_config CONFIG OUT FLAGS...
signoff_partial_config() {
  local config=$1 out=$2
  shift 2
  signoff run "$config" --out "$out" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -qE '^SIGNOFF (PARTIAL|OPEN)'
}

signoff_partial() {
  signoff_partial_config signoff/rubavu_sdd.toml "$@"
}

mkdir -p build/ci

# Sources
step signoff-sources signoff_partial build/ci/sources --only lock,design,bench,coverage,mutants -j 8

# Unit tests of the surviving mutants
step mutant-tests make mutant-tests
step fault-tests make fault-tests

# Version 2 as the patched copy: its bench with the new run, and the
# survivors' unit tests on its RTL
step v2-source make v2-source
step v2-sources signoff_partial_config signoff/rubavu_sdd_v2.toml build/ci/v2_sources --only lock,design,bench -j 8
step v2-mutant-tests make v2-mutant-tests
step v2-fault-tests make v2-fault-tests

# Layout flow at full size, through detailed routing
step flow make route

# Routed layout: constraints, macros, supplies, routing, DRC and slack
step route-checks make check-route

# Routed netlist against the RTL
step equivalence make equivalence

# Constraints on the placed layout
step placed-def make build/flow/results/3_place.def
step signoff-early signoff_partial build/ci/early --early build/flow/results/3_place.def

# Floorplan and scan targets
step floorplan-targets make check-floorplan

# Global-route overflow at the channel mouths (review finding R5)
step channel-mouths make mouths

echo
if [ "$failed" -gt 0 ]; then
  echo "failed:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
