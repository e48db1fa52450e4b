#!/bin/bash
# The top's static drop with each partition's current spread over its pins
#
# Usage: scripts/ir_spread.sh DATABASE SEGMENT_UM OUT
#
# Writes the top's routed DATABASE as DEF, cuts the supply pins of the
# partitions' abstracts (build/LEVEL/views, or PLF_IR_VIEWS/LEVEL/views)
# into pieces of SEGMENT_UM
# (scripts/ir_spread_lef.py; 0 leaves them whole, as sign-off's analysis
# reads them), takes each instance's power from the top's sign-off run
# (build/signoff/plf-VARIANT/power/instances.tsv, or PLF_IR_POWER_TSV;
# VARIANT is PLF_IR_VARIANT, base by default), the
# feed points from signoff/plf_bumps.toml and the limit from
# signoff/plf.limits.toml, and runs scripts/ir_spread.tcl in OUT. Exits with
# 0 only when both nets pass.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:?database}
segment=${2:?segment in um}
out=${3:?output folder}
variant=${PLF_IR_VARIANT:-base}
power_tsv=${PLF_IR_POWER_TSV:-$root/build/signoff/plf-$variant/power/instances.tsv}
views=${PLF_IR_VIEWS:-$root/build}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "FAIL  $1"
  exit 1
}

for file in "$database" "$power_tsv" "$root/signoff/plf_bumps.toml" "$root/signoff/plf.limits.toml" \
    "$views/plf_slice/views/plf_slice.lef" "$views/plf_pruner/views/plf_pruner.lef"; do
  [ -r "$file" ] || fail "file: $file can't be read"
done

# The limit of the top, in percent of the supply
limit=$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\) *$/\1/p' "$root/signoff/plf.limits.toml")
[ -n "$limit" ] || fail "parse: no ir_drop_pct in signoff/plf.limits.toml"

# The layout as DEF
cat > "$out/def.tcl" <<EOF
read_db {$database}
write_def {$out/plf.def}
EOF
openroad -no_init -no_splash -exit "$out/def.tcl" > "$out/def.log" 2>&1 && [ -s "$out/plf.def" ] \
  || fail "def: no DEF written from $database (see $out/def.log)"

# The partitions' abstracts with their supply pins cut
for level in plf_slice plf_pruner; do
  python3 "$root/scripts/ir_spread_lef.py" "$views/$level/views/$level.lef" "$out/$level.lef" "$segment" \
    || fail "lef: $level's abstract was not cut"
done

# Instance powers in watts, from the total_w column. The top's power run
# gives each partition 0 W, since a partition's power is that of its own
# sign-off run (power_mw in build/signoff/LEVEL-VARIANT/report.json), which the
# drop analysis adds; the partitions take that power here too.
awk -F '\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i; if (!column["instance"] || !column["total_w"] || !column["cell"]) exit 2; next }
  NF && $column["cell"] !~ /^plf_(slice|pruner)$/ { print $column["instance"], $column["total_w"] }' "$power_tsv" > "$out/power.txt" \
  || fail "parse: $power_tsv has no instance, cell and total_w columns"
for level in plf_slice plf_pruner; do
  report=${PLF_IR_REPORTS:-$root/build/signoff}/$level-$variant/report.json
  watts=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'] / 1000.0)" "$report" 2>/dev/null) \
    || fail "power: no power_mw in $report"
  awk -F '\t' -v level=$level -v watts=$watts 'NR > 1 && $2 == level { print $1, watts }' "$power_tsv" >> "$out/power.txt"
done

PLF_IR_DEF=$out/plf.def \
PLF_IR_LEFS="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef $out/plf_slice.lef $out/plf_pruner.lef" \
PLF_IR_POWER=$out/power.txt \
PLF_IR_SOURCES=$root/signoff/plf_bumps.toml \
PLF_IR_RES=$root/scripts/ir_spread_res.txt \
PLF_IR_SUPPLY=0.7 PLF_IR_LIMIT=$limit PLF_IR_SIZE=${PLF_IR_SIZE:-2.0} PLF_IR_OUT=$out \
  openroad -no_init -no_splash -threads 4 -exit "$root/scripts/ir_spread.tcl" > "$out/ir.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/ir.log" || fail "ir: no verdict in $out/ir.log"
[ $status -eq 0 ] && [ "$(grep -c '^PASS  drop/' "$out/ir.log")" -eq 2 ]
