#!/bin/bash
# Scan shift simulation of one level

# Usage: tb/scan/shift.sh LEVEL FOLDER NETLIST...
# The first netlist holds LEVEL, and the others the partitions that it
# instantiates. Exits non-zero unless every chain shifts.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?level}
folder=${2:?folder}
shift 2
netlists=("$@")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library=$flow_home/platforms/asap7/lib/NLDM
threads=${SCAN_THREADS:-4}
mkdir -p "$folder"
started=$(date +%s)

fail() {
  echo "shift $level: FAIL, $*"
  exit 1
}

# Check the tools and the inputs
for tool in python3 yosys verilator; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "no netlist $netlist"
done

# List the cells that the netlists use
echo "shift $level: reading ${netlists[*]}"
python3 "$root/tb/scan/scan_trace.py" --top "$level" --cells "$folder/cells.txt" \
  --physical "$folder/physical_cells.v" "${netlists[@]}" \
  || fail "the netlists could not be read"

# Write cell models from the slow Liberty of each threshold voltage. Yosys
# leaves out the clock gates, whose function is a state table, so each gets a
# copy of the project's ICGx1 model.
echo "shift $level: writing cell models"
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libraries+=($library/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
cells=$(grep -v '^ICG\|^fake' "$folder/cells.txt" | tr '\n' ' ')
script="$folder/models.ys"
: >"$script"
for file in "${libraries[@]}"; do
  echo "read_liberty -ignore_miss_func $file" >>"$script"
done
echo "select -none" >>"$script"
for cell in $cells; do
  echo "select -add $cell" >>"$script"
done
echo "write_verilog -selected -noattr $folder/cells.v" >>"$script"
yosys -q -l "$folder/models.log" -s "$script" >/dev/null || fail "yosys could not write the cell models (see $folder/models.log)"
: >"$folder/clock_gates.v"
for gate in $(grep '^ICG' "$folder/cells.txt"); do
  sed "s/ICGx1_ASAP7_75t_R/$gate/" "$root/tb/models/ICGx1_ASAP7_75t_R.v" >>"$folder/clock_gates.v"
done
macros=$(ls "$root"/tb/models/fake*.v)

# Trace the chains and write the wrapper and the chain table
echo "shift $level: tracing the chains"
python3 "$root/tb/scan/scan_trace.py" --top "$level" --out "$folder" \
  --models "$folder/cells.v" "$folder/clock_gates.v" "$folder/physical_cells.v" $macros -- "${netlists[@]}" | tee "$folder/trace.log"
trace=${PIPESTATUS[0]}
[ -s "$folder/scan_chains.svh" ] || fail "the trace wrote no chain table"

# Build the bench. Verilator's DFG pass is left out and the C++ is built
# without optimization, which halves the build of the top with its partitions
# (about three minutes), while the shift itself still takes seconds.
echo "shift $level: building the bench with Verilator"
verilator --binary --timing -j "$threads" -fno-dfg --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -I"$folder" -Mdir "$folder/obj" -o scan_tb \
  "$root/tb/scan/scan_tb.sv" "$folder/scan_dut.sv" "$folder/cells.v" "$folder/clock_gates.v" \
  "$folder/physical_cells.v" $macros \
  "${netlists[@]}" >"$folder/build.log" 2>&1 || fail "the bench did not build (see $folder/build.log)"

# Shift with random start values, so that an unknown reads as a wrong bit
echo "shift $level: shifting"
timeout 600 "$folder/obj/scan_tb" +verilator+rand+reset+2 +verilator+seed+${SCAN_SEED:-1} >"$folder/shift.log" 2>&1
status=$?
grep '^Shifting\|^Chain\|^SHIFT' "$folder/shift.log"
[ $status -eq 0 ] || fail "the simulation stopped with exit $status (see $folder/shift.log)"
grep -q '^SHIFT PASS' "$folder/shift.log" || fail "a chain did not shift (see $folder/shift.log)"
[ "$trace" -eq 0 ] || fail "the trace found a fault (see $folder/trace.log)"
echo "shift $level: PASS in $(( $(date +%s) - started )) s"
