#!/bin/bash
# Floorplan check on bad inputs

# Usage: tests/cases/check_floorplan_bad_inputs.sh LEVEL DATABASE
# The check must pass no verdict on a macro turned R90, and, for a
# partition, on a utilization target that differs from the specification's.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?level}
database=${2:?database}
scratch=$root/build/tests/check_floorplan
mkdir -p "$scratch"
passed=0
failed=0

# Run the check on the good and the bad input. The verdict must pass on the
# first and fail on the second, and the check must then exit non-zero.
expect_failure() {
  local name=$1 verdict=$2 good=$3 bad=$4
  shift 4
  echo "Case $name: checking the good input"
  env "$@" $good openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" >"$scratch/$name.good.log" 2>&1
  echo "Case $name: checking the bad input"
  env "$@" $bad openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl" >"$scratch/$name.bad.log" 2>&1
  local status=$?
  if ! grep -q "^PASS  $verdict" "$scratch/$name.good.log"; then
    echo "Case $name: MISS, verdict $verdict does not pass on the good input (see $scratch/$name.good.log)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] && grep -q "^FAIL  $verdict" "$scratch/$name.bad.log"; then
    echo "Case $name: the check failed as it must (exit $status)"
    grep "^FAIL  $verdict" "$scratch/$name.bad.log" | head -3
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status, no failed verdict $verdict (see $scratch/$name.bad.log)"
    failed=$((failed + 1))
  fi
}

echo "Making a copy of $database with a macro turned R90"
PLF_TEST_IN=$database PLF_TEST_OUT=$scratch/rotated.odb \
  openroad -no_init -no_splash -exit "$root/tests/cases/rotate_macro.tcl" >"$scratch/rotate.log" 2>&1
grep "^Turned" "$scratch/rotate.log" || echo "No macro was turned (see $scratch/rotate.log)"
expect_failure rotated_macro "orientation/" PLF_CHECK_ODB="$database" PLF_CHECK_ODB="$scratch/rotated.odb" \
  PLF_CHECK_LEVEL="$level"

if [ "$level" != plf ]; then
  target=$([ "$level" = plf_slice ] && echo 54 || echo 48)
  expect_failure utilization_target "utilization_target" PLF_UTILIZATION=$target PLF_UTILIZATION=60 \
    PLF_CHECK_LEVEL="$level" PLF_CHECK_ODB="$database"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
