#!/usr/bin/env bash
# Each surviving mutant's unit test must fail on the patched RTL and pass on the clean RTL
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# RTL folder, scratch folder and table
rtl=$root/rtl
rtl_name=rtl
scratch=$root/build/mutant_tests
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$(realpath "$2"); rtl_name=$2; shift 2 ;;
    --build) scratch=$(realpath -m "$2"); shift 2 ;;
    *) break ;;
  esac
done
table=${1:-tests/mutants/tests.txt}
run_limit=${RUN_TIMEOUT:-120}
export JOBS=${THREADS:-4}

if [ ! -f "$table" ]; then
  echo "no table $table"
  echo "0 caught, 0 missed"
  exit 2
fi
if [ ! -f "$rtl/files.f" ]; then
  echo "no files.f in $rtl"
  echo "0 caught, 0 missed"
  exit 2
fi
echo "RTL $rtl_name"

# One test run: its exit status, or 124 on a time-out
run_test() {
  local rtl=$1 build=$2 command=$3 log=$4
  rm -rf "$build"
  mkdir -p "$build"
  RTL=$rtl BUILD=$build timeout --kill-after=10 "$run_limit" bash -c "$command" < /dev/null > "$log" 2>&1
}

describe() {
  case $1 in
    0) echo "PASS" ;;
    1) echo "FAIL" ;;
    124|137) echo "time-out after $run_limit s" ;;
    *) echo "no result (exit $1)" ;;
  esac
}

caught=0
missed=0
rows=0
while read -r number patch_file command; do
  case $number in
    ''|'#'*) continue ;;
  esac
  rows=$((rows + 1))
  folder=$scratch/$number
  rm -rf "$folder"
  mkdir -p "$folder"

  if ! [[ $number =~ ^[0-9]+$ ]] || [ -z "$command" ]; then
    echo "$number  missed  unreadable row in $table"
    missed=$((missed + 1))
    continue
  fi

  # Patched copy of the RTL
  cp -r "$rtl" "$folder/rtl"
  if [ ! -f "$patch_file" ]; then
    echo "$number  missed  no patch $patch_file"
    missed=$((missed + 1))
    continue
  fi
  if ! patch -s -p1 -F0 -N -d "$folder" < "$patch_file" > "$folder/patch.log" 2>&1; then
    echo "$number  missed  $patch_file does not apply (see $folder/patch.log)"
    missed=$((missed + 1))
    continue
  fi
  if diff -r -q "$rtl" "$folder/rtl" > /dev/null; then
    echo "$number  missed  $patch_file changes nothing"
    missed=$((missed + 1))
    continue
  fi

  start=$SECONDS
  run_test "$rtl" "$folder/clean" "$command" "$folder/clean.log"
  clean_status=$?
  clean_time=$((SECONDS - start))
  start=$SECONDS
  run_test "$folder/rtl" "$folder/mutant" "$command" "$folder/mutant.log"
  mutant_status=$?
  mutant_time=$((SECONDS - start))

  result="clean RTL $(describe $clean_status) in $clean_time s, mutant $(describe $mutant_status) in $mutant_time s"
  if [ $clean_status -eq 0 ] && [ $mutant_status -eq 1 ]; then
    echo "$number  caught  $(basename "$patch_file"): $result"
    caught=$((caught + 1))
  else
    echo "$number  missed  $(basename "$patch_file"): $result (logs in $folder)"
    missed=$((missed + 1))
  fi
done < "$table"

echo "$caught caught, $missed missed"
if [ $rows -eq 0 ]; then
  echo "no rows in $table"
  exit 2
fi
[ $missed -eq 0 ]
