#!/bin/bash
# Timing scripts on bad inputs

# Usage: tests/cases/timing_bad_inputs.sh [LEVELS_DIR]
# LEVELS_DIR holds the levels as signoff writes them (LEVEL-base/layout,
# LEVEL-base/parasitics), build/signoff by default. The pruner alone is
# timed once on its good inputs, then each bad input must stop
# scripts/flat_timing.tcl or scripts/clock_report.tcl with exit 1 and the
# message named.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
levels=$(cd "${1:-$root/build/signoff}" && pwd) || exit 1
scratch=${PLF_TEST_SCRATCH:-$root/build/tests/timing}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$scratch"
passed=0
failed=0

# Take the slow corner's Liberty as the flow names it, and the SRAMs' views
if [ -z "${PLF_LIBERTY:-}" ]; then
  PLF_LIBERTY="$(make --no-print-directory -C "$flow_home" DESIGN_CONFIG="$root/flow/plf_slice/config.mk" \
    print-WC_NLDM_LIB_FILES | sed -n 's/^WC_NLDM_LIB_FILES: //p')"
  for macro in fakeram7_256x32 fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64; do
    PLF_LIBERTY="$PLF_LIBERTY $flow_home/platforms/asap7/lib/NLDM/$macro.lib"
  done
fi
export PLF_LIBERTY

run() {
  local name=$1 script=$2 folder=$3
  shift 3
  (cd "$folder" && env PLF_CORNER=slow PLF_REPORT="$scratch/$name/report.txt" "$@" \
    timeout 1800 sta -no_splash -threads 4 -exit "$root/scripts/$script") >"$scratch/$name.log" 2>&1
}

# Run a case and require exit 1 with the message
expect_failure() {
  local name=$1 script=$2 folder=$3 message=$4
  shift 4
  echo "Case $name: running $script"
  run "$name" "$script" "$folder" "$@"
  local status=$?
  if [ $status -eq 1 ] && grep -q -E "FAIL: .*$message" "$scratch/$name.log"; then
    echo "Case $name: failed as it must (exit $status)"
    grep -E "FAIL: " "$scratch/$name.log" | cut -c1-200 | head -2
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status without '$message' (see $scratch/$name.log)"
    failed=$((failed + 1))
  fi
}

# Copy a level's folder, linking the files that stay good
copy_level() {
  local from=$1 to=$2
  mkdir -p "$to/layout" "$to/parasitics"
  ln -sf "$from/layout/final.v" "$to/layout/final.v"
  for corner in SS FF TT; do
    [ -e "$from/parasitics/$corner.spef" ] && ln -sf "$from/parasitics/$corner.spef" "$to/parasitics/$corner.spef"
  done
}

pruner=$levels/plf_pruner-base
for file in layout/final.v parasitics/SS.spef; do
  if [ ! -e "$pruner/$file" ]; then
    echo "Missing $pruner/$file, so no case can run"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Time the good pruner first, so that the failures below belong to their inputs
echo "Case good_pruner: running flat_timing.tcl"
run good_pruner flat_timing.tcl "$root" PLF_LEVEL=plf_pruner PLF_MODES=func PLF_LEVELS_DIR="$levels"
status=$?
if [ $status -eq 0 ] || [ $status -eq 2 ]; then
  echo "Case good_pruner: timed (exit $status)"
  grep "^flat_timing: plf_pruner slow func" "$scratch/good_pruner.log"
  passed=$((passed + 1))
else
  echo "Case good_pruner: MISS, the good input gave exit $status (see $scratch/good_pruner.log)"
  failed=$((failed + 1))
fi

# Leave out the netlist
bad=$scratch/no_netlist
rm -rf "$bad"
copy_level "$pruner" "$bad/plf_pruner-base"
rm "$bad/plf_pruner-base/layout/final.v"
expect_failure no_netlist flat_timing.tcl "$root" "missing input .*final.v" \
  PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$bad"

# Leave out the fast corner's parasitics
bad=$scratch/no_parasitics
rm -rf "$bad"
copy_level "$pruner" "$bad/plf_pruner-base"
rm -f "$bad/plf_pruner-base/parasitics/FF.spef"
expect_failure no_parasitics flat_timing.tcl "$root" "missing input .*FF.spef" \
  PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$bad" PLF_CORNER=fast

# Give one instance a cell that has no Liberty view
bad=$scratch/unknown_cell
rm -rf "$bad"
copy_level "$pruner" "$bad/plf_pruner-base"
rm "$bad/plf_pruner-base/layout/final.v"
sed '0,/^ NAND2x1_ASAP7_75t_R /s//  NAND2x1_UNKNOWN /' "$pruner/layout/final.v" >"$bad/plf_pruner-base/layout/final.v"
expect_failure unknown_cell flat_timing.tcl "$root" "cells without a Liberty view" \
  PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$bad" PLF_MODES=func

# Drop the parasitics of the first net that has any
bad=$scratch/unannotated_net
rm -rf "$bad"
copy_level "$pruner" "$bad/plf_pruner-base"
rm "$bad/plf_pruner-base/parasitics/SS.spef"
awk '/^\*D_NET/ && !dropped { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; dropped = 1 }' \
  "$pruner/parasitics/SS.spef" >"$bad/plf_pruner-base/parasitics/SS.spef"
expect_failure unannotated_net flat_timing.tcl "$root" "loaded nets without parasitics" \
  PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$bad" PLF_MODES=func

# Take the derates out of the constraints
bad=$scratch/no_derates
rm -rf "$bad"
mkdir -p "$bad/constraints"
grep -v "^set_timing_derate" "$root/constraints/plf_pruner.sdc" >"$bad/constraints/plf_pruner.sdc"
expect_failure no_derates flat_timing.tcl "$bad" "no early derate" \
  PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$levels" PLF_MODES=func

# Count the port budgets from the clock's edge instead of the helper's mean
# arrival, which the check requires so that it counts as sign-off does
bad=$scratch/no_helper
rm -rf "$bad"
mkdir -p "$bad/constraints"
sed 's|^source /opt/signoff/sdc.tcl$|proc at_mean_arrival {clock} { return [list -clock $clock] }|' \
  "$root/constraints/plf_pruner.sdc" >"$bad/constraints/plf_pruner.sdc"
if grep -q "^proc at_mean_arrival" "$bad/constraints/plf_pruner.sdc"; then
  expect_failure no_helper flat_timing.tcl "$bad" "did not count their port budgets with the helper" \
    PLF_LEVEL=plf_pruner PLF_LEVELS_DIR="$levels" PLF_MODES=func
else
  echo "Case no_helper: MISS, the pruner's constraints do not source the helper"
  failed=$((failed + 1))
fi

# Drop a port of the pruner that the top connects
if [ -e "$levels/plf-base/layout/final.v" ] && [ -e "$levels/plf_slice-base/layout/final.v" ]; then
  bad=$scratch/missing_port
  rm -rf "$bad"
  copy_level "$levels/plf-base" "$bad/plf-base"
  copy_level "$levels/plf_slice-base" "$bad/plf_slice-base"
  copy_level "$pruner" "$bad/plf_pruner-base"
  rm "$bad/plf_pruner-base/layout/final.v"
  awk '/^module plf_pruner/ { header = 1 } header && /^    irq,$/ { header = 0; next } \
    /^ output irq;$/ { print " wire irq;"; next } { print }' \
    "$pruner/layout/final.v" >"$bad/plf_pruner-base/layout/final.v"
  expect_failure missing_port flat_timing.tcl "$root" "link: Warning 201" \
    PLF_LEVEL=plf PLF_LEVELS_DIR="$bad" PLF_MODES=func
else
  echo "Case missing_port: MISS, no top or slice netlist in $levels"
  failed=$((failed + 1))
fi

# Leave out the top for the clock report
bad=$scratch/no_top
rm -rf "$bad"
copy_level "$pruner" "$bad/plf_pruner-base"
expect_failure no_top clock_report.tcl "$root" "missing input .*plf-base/layout/final.v" \
  PLF_LEVELS_DIR="$bad"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
