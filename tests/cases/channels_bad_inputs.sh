#!/bin/bash
# Channel check on bad inputs

# Usage: tests/cases/channels_bad_inputs.sh DATABASE
# The check must pass on the top database as placed, and fail on a slice
# moved 8 um east, a pruner moved into the slice row, a missing pruner and
# a missing file.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:?database}
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/channels
mkdir -p "$scratch"
passed=0
failed=0

# Run the check and compare its exit status and verdict with the expected ones
expect() {
  local name=$1 outcome=$2 verdict=$3 input=$4
  echo "Case $name: running the check, expecting $outcome"
  PLF_CHECK_ODB=$input openroad -no_init -no_splash -threads 4 -exit "$root/scripts/channels.tcl" >"$scratch/$name.log" 2>&1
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
    openroad -no_init -no_splash -threads 4 -exit "$root/tests/cases/channels_edit.tcl" >"$scratch/$name.edit.log" 2>&1
  tail -n 1 "$scratch/$name.edit.log"
}

expect as_placed pass "PASS  channels_found" "$database"

edit wide_channel "widen 8"
expect wide_channel fail "FAIL  channel/" "$scratch/wide_channel.odb"

edit overlap "overlap 12"
expect overlap fail "FAIL  overlap/" "$scratch/overlap.odb"

edit no_pruner "remove"
expect no_pruner fail "FAIL  partitions" "$scratch/no_pruner.odb"

expect missing_database fail "FAIL  database" "$scratch/none.odb"

rm -f "$scratch"/*.odb
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
