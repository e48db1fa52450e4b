#!/bin/bash
# Shift simulation on broken chains

# Usage: tests/cases/shift_broken_chain.sh LEVEL FOLDER NETLIST...
# The simulation must pass on the netlists as given, and fail on a copy with
# one chain cut (a scan input moved to an undriven net) and on a copy with
# one flop's scan enable tied low, which the trace alone cannot see.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
level=${1:?level}
folder=${2:?folder}
shift 2
netlists=("$@")
mkdir -p "$folder"
passed=0
failed=0

# Edit one pin of one instance in a copy of a netlist
edit_pin() {
  python3 - "$@" <<'EOF'
import re
import sys

source, target, instance, pin, value = sys.argv[1:]
text = open(source).read()
name = re.escape("\\" + instance + " ") + "|" + r"(?<![\w$\\])" + re.escape(instance) + r"(?=\s*\()"
match = re.search(r"(" + name + r")\s*\(", text)
if not match:
    sys.exit("no instance %s in %s" % (instance, source))
end = text.index(";", match.end())
statement = text[match.start():end]
edited, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", "." + pin + "(" + value + ")", statement)
if count != 1:
    sys.exit("no pin %s on %s" % (pin, instance))
if value.startswith("scan_cut"):
    previous = text.rfind("endmodule", 0, match.start())
    header = text.index(";", text.index("module", previous + len("endmodule") if previous >= 0 else 0))
    text = text[:header + 1] + "\n wire " + value + ";" + text[header + 1:match.start()] + edited + text[end:]
else:
    text = text[:match.start()] + edited + text[end:]
open(target, "w").write(text)
print("Set %s of %s to %s in %s" % (pin, instance, value, target))
EOF
}

# Pick a flop from the middle of a chain, outside the partitions
pick_flop() {
  local chain=$1
  awk -v chain="$chain" '
    /^chain / { current = $2 }
    current == chain && $1 == "flop" && $2 !~ /\// { flops[count++] = $2 }
    END { if (count) print flops[int(count / 2)] }
  ' "$folder/good/chains.txt"
}

# Run one case and judge the verdict and the chains named
run_case() {
  local name=$1 expect=$2 chain=$3
  shift 3
  echo "Case $name: simulating"
  "$root/tb/scan/shift.sh" "$level" "$folder/$name" "$@" >"$folder/$name.log" 2>&1
  local status=$?
  grep '^Chain\|^SHIFT\|broken\|FAIL' "$folder/$name.log" | sed "s/^/  /" | head -14
  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q '^SHIFT PASS' "$folder/$name.log"; then
      echo "Case $name: passed as it must"
      passed=$((passed + 1))
    else
      echo "Case $name: MISS, the good netlist did not pass (see $folder/$name.log)"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "^Chain $chain on .*: FAIL" "$folder/$name.log" \
    && [ "$(grep -c '^Chain .*: FAIL' "$folder/$name.log")" -eq 1 ]; then
    echo "Case $name: failed as it must, on chain $chain alone (exit $status)"
    passed=$((passed + 1))
  else
    echo "Case $name: MISS, exit $status, chain $chain not failed alone (see $folder/$name.log)"
    failed=$((failed + 1))
  fi
}

run_case good pass "" "${netlists[@]}"
[ -s "$folder/good/chains.txt" ] || { echo "No chain list from the good run"; exit 1; }

# Cut chain 3 in the middle
flop=$(pick_flop 3)
[ -n "$flop" ] || { echo "No flop found on chain 3"; exit 1; }
edit_pin "${netlists[0]}" "$folder/cut.v" "$flop" SI scan_cut || exit 1
run_case cut fail 3 "$folder/cut.v" "${netlists[@]:1}"
grep -q "chain 3 is broken" "$folder/cut.log" && echo "Case cut: the trace reports chain 3 broken"

# Tie the scan enable of one flop on chain 5 low
flop=$(pick_flop 5)
[ -n "$flop" ] || { echo "No flop found on chain 5"; exit 1; }
edit_pin "${netlists[0]}" "$folder/enable.v" "$flop" SE "1'b0" || exit 1
run_case enable fail 5 "$folder/enable.v" "${netlists[@]:1}"
grep -q "scan_trace: PASS" "$folder/enable.log" && echo "Case enable: the trace passes, only the simulation sees it"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
