#!/bin/bash
# Flat-timing gain round on bad gains files
#
# Usage: tests/cases/flat_gain_bad_inputs.sh (from make flat-gain-bad-inputs,
# after make stepping2-plf_slice). Each case runs eco/flat_gain.tcl on the
# slice's round database with one bad gains file, in a scratch folder of its
# own, and must end with an error that names the fault, before any swap.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/flat_gain
mkdir -p "$scratch"
passed=0
failed=0

expect() {
  local name=$1 message=$2 input=$3
  echo "Case $name: running the round, expecting an error with '$message'"
  make --no-print-directory -C "$root" flat-gain-case PLF_FLAT_GAIN_CASE="$input" \
    PLF_FLAT_GAIN_OUT="$root/$scratch/$name" >"$scratch/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$scratch/$name.log" \
      && ! grep -q "Flat gain round: .* from .* to " "$scratch/$name.log"; then
    echo "Case $name: exit $status as expected"
    grep -o "Flat gain round: .*" "$scratch/$name.log" | grep -v "in mode func" | head -1
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status (see $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

printf 'u_egress.u_skid_gate.u_icg/ENA twenty\n' >"$scratch/unparsed.txt"
expect unparsed "is not 'PIN GAIN_PS'" "$root/$scratch/unparsed.txt"

printf 'u_egress.u_no_such_gate.u_icg/ENA 5\n' >"$scratch/no_pin.txt"
expect no_pin "names no single pin" "$root/$scratch/no_pin.txt"

printf '# nothing but a comment\n' >"$scratch/empty.txt"
expect empty "names no endpoint" "$root/$scratch/empty.txt"

expect missing "missing input" "$root/$scratch/none.txt"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
