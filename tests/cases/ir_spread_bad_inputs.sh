#!/bin/bash
# The spread drop check on bad inputs
#
# Usage: tests/cases/ir_spread_bad_inputs.sh DATABASE
# The check must fail with the partitions' pins left whole, where each pin
# shape takes its share of the partition's current at one node as in
# sign-off's analysis; fail on an instance power file that is missing, and
# on one without the partitions' powers.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
database=${1:?database}
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/ir
mkdir -p "$scratch"
power_tsv=${PLF_IR_POWER_TSV:-$root/build/signoff/plf-base/power/instances.tsv}
passed=0
failed=0

# Run the check and compare its exit status and verdict with the expected ones
expect() {
  local name=$1 verdict=$2 segment=$3 tsv=$4
  echo "Case $name: running the check, expecting '$verdict'"
  PLF_IR_POWER_TSV=$tsv "$root/scripts/ir_spread.sh" "$database" "$segment" "$scratch/$name" >"$scratch/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^$verdict" "$scratch/$name.log"; then
    echo "Case $name: exit $status as expected"
    grep "^FAIL" "$scratch/$name.log" | head -2
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status, no '$verdict' (see $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

expect whole_pins "FAIL  drop/" 0 "$power_tsv"
expect missing_power "FAIL  file" 1.8 "$scratch/none.tsv"
grep -v -E '^u_(slice[0-3]|pruner)\b' "$power_tsv" > "$scratch/no_partitions.tsv"
expect no_partition_power "FAIL  power" 1.8 "$scratch/no_partitions.tsv"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
