#!/bin/bash
# SLVT check on bad inputs

# Usage: tests/cases/slvt_bad_inputs.sh LEVEL DATABASE
# The check must pass on the database as it is (if its share is within the
# base limit), fail the base limit alone with one in four RVT and LVT cells
# swapped to SLVT, fail the cap with one in three, and fail on a cell of
# another kit and on a missing file.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?level}
database=${2:?database}
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/slvt
mkdir -p "$scratch"
passed=0
failed=0

# Run the check and compare its exit status and verdict with the expected ones
expect() {
  local name=$1 outcome=$2 verdict=$3 input=$4
  echo "Case $name: running the check, expecting $outcome"
  PLF_CHECK_LEVEL=$level PLF_CHECK_ODB=$input \
    openroad -no_init -no_splash -threads 4 -exit "$root/scripts/slvt_share.tcl" >"$scratch/$name.log" 2>&1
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
    openroad -no_init -no_splash -threads 4 -exit "$root/tests/cases/slvt_edit.tcl" >"$scratch/$name.edit.log" 2>&1
  tail -n 1 "$scratch/$name.edit.log"
}

expect as_is pass "PASS  slvt_base" "$database"

edit quarter "swap 4"
expect quarter_base fail "FAIL  slvt_base" "$scratch/quarter.odb"
expect quarter_cap fail "PASS  slvt_cap" "$scratch/quarter.odb"

edit third "swap 3"
expect third fail "FAIL  slvt_cap" "$scratch/third.odb"

edit foreign "foreign"
expect foreign fail "FAIL  parse" "$scratch/foreign.odb"

expect missing_database fail "FAIL  database" "$scratch/none.odb"

rm -f "$scratch"/*.odb
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
