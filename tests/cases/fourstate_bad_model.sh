#!/bin/bash
# Four-state simulation on a bad model

# Usage: tests/cases/fourstate_bad_model.sh
# Both runs, on the RTL and on the design as Yosys elaborates it, must pass
# with the project's models and fail with a reduction register file model
# that loses its writes, because the expected mask of an open reduction then
# reads unknown and red_cls_valid goes unknown.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
scratch=${PLF_CHECKS_OUT:-build/checks}/tests/fourstate
mkdir -p "$scratch"
passed=0
failed=0
models="$(ls tb/models/*.v | grep -v fakeregfile_64x64 | tr "\n" " ")tests/cases/fourstate_unwritten_regfile.v"

for target in fourstate fourstate-elaborated; do
  echo "Case $target/good_models: running, expecting a pass"
  make --no-print-directory -f scripts/checks.mk $target FOURSTATE_DIR="$scratch/good" >"$scratch/$target.good.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^fourstate: PASS$" "$scratch/$target.good.log"; then
    echo "Case $target/good_models: passed as expected"
    grep "^Checked" "$scratch/$target.good.log"
    passed=$((passed + 1))
  else
    echo "Case $target/good_models: MISS, exit $status (see $scratch/$target.good.log)"
    failed=$((failed + 1))
  fi

  echo "Case $target/unwritten_regfile: running with fakeregfile_64x64 replaced, expecting a failure"
  make --no-print-directory -f scripts/checks.mk $target FOURSTATE_DIR="$scratch/bad" FOURSTATE_MODELS="$models" \
    >"$scratch/$target.bad.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL cycle [0-9]*: red_cls_valid is x" "$scratch/$target.bad.log" \
    && grep -q "^fourstate: FAIL" "$scratch/$target.bad.log"; then
    echo "Case $target/unwritten_regfile: failed as it must (exit $status)"
    grep "^FAIL cycle" "$scratch/$target.bad.log" | head -3
    passed=$((passed + 1))
  else
    echo "Case $target/unwritten_regfile: MISS, exit $status (see $scratch/$target.bad.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
