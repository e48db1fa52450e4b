#!/bin/bash
# Utilization check on bad inputs

# Usage: tests/cases/utilization_bad_inputs.sh LEVEL DATABASE
# The check must pass on a copy whose core it derived for the target, and
# fail on a wider core, an unrouted copy, the wrong level and a missing file.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?level}
database=${2:?database}
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/utilization
mkdir -p "$scratch"
passed=0
failed=0

# Run the check and compare its exit status and verdict with the expected ones
expect() {
  local name=$1 outcome=$2 verdict=$3
  shift 3
  echo "Case $name: running the check, expecting $outcome"
  env "$@" openroad -no_init -no_splash -threads 4 -exit "$root/scripts/utilization.tcl" >"$scratch/$name.log" 2>&1
  local status=$?
  if { [ "$outcome" = pass ] && [ $status -eq 0 ]; } || { [ "$outcome" = fail ] && [ $status -ne 0 ]; } \
    && grep -q "^$verdict" "$scratch/$name.log"; then
    echo "Case $name: exit $status as expected"
    grep "^$verdict" "$scratch/$name.log" | head -2
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status, no verdict '$verdict' (see $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

# Write an edited copy of the database
edit() {
  local name=$1 change=$2
  echo "Making $name: $change"
  PLF_TEST_IN=$database PLF_TEST_OUT=$scratch/$name.odb PLF_TEST_EDIT=$change \
    openroad -no_init -no_splash -threads 4 -exit "$root/tests/cases/utilization_edit.tcl" >"$scratch/$name.edit.log" 2>&1
  tail -n 1 "$scratch/$name.edit.log"
}

# Read the core that the check derives for the target
echo "Checking $database as it is"
env PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$database" \
  openroad -no_init -no_splash -threads 4 -exit "$root/scripts/utilization.tcl" >"$scratch/as_is.log" 2>&1
grep "utilization:" "$scratch/as_is.log"
height=$(sed -n 's/^Core in whole rows: [0-9.]* x \([0-9.]*\) um.*/\1/p' "$scratch/as_is.log")
if [ -z "$height" ]; then
  echo "MISS: the check derived no core (see $scratch/as_is.log)"
  exit 1
fi
wide=$(echo "$height * 1.25" | bc -l)

edit target_core "height $height"
expect target_core pass "PASS  utilization" PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$scratch/target_core.odb"

edit wide_core "height $wide"
expect wide_core fail "FAIL  utilization" PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$scratch/wide_core.odb"

edit unrouted "unroute"
expect unrouted fail "FAIL  routed" PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$scratch/unrouted.odb"

other=$([ "$level" = plf_slice ] && echo plf_pruner || echo plf_slice)
expect wrong_level fail "FAIL  database" PLF_CHECK_LEVEL="$other" PLF_CHECK_ODB="$database"

expect missing_database fail "FAIL  database" PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$scratch/none.odb"

rm -f "$scratch"/*.odb
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
