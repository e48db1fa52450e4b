#!/usr/bin/env bash
# Flow stage stamps
#
# Usage: stage_stamps.sh restore|record LEVEL
#
# ORFS decides by file dates whether a stage is up to date, and a new
# checkout dates every source after the build folder. Each stage therefore
# keeps the SHA-1 of its inputs' content, chained through the earlier
# stages. restore removes the first stage whose inputs changed and every
# later one, and dates the kept results in stage order after the sources.
# record writes the stamp of every stage whose last result exists.
set -euo pipefail

action=${1:?restore or record}
level=${2:?level}
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/$level/results/asap7/$level/base
eco=$root/build/$level/results/asap7/$level/eco
views=$root/build/$level/views
stamps=$root/build/$level/stamps
stages=(1 2 3 4 5 6 7)
# The top has no views stage; its final ECO (flow/top_eco.mk) runs each time
[ "$level" = plf ] && stages=(1 2 3 4 5 6)

# List the level's RTL files as its configuration gives them
rtl_files() {
  local list
  list=$(make -s --no-print-directory -f "$root/flow/$level/config.mk" \
    -f <(printf 'plf-print-rtl:\n\t@echo $(VERILOG_FILES)\n') plf-print-rtl) || {
    echo "stage_stamps: cannot read VERILOG_FILES of $level" >&2; exit 1; }
  [ -n "$list" ] || { echo "stage_stamps: $level has no VERILOG_FILES" >&2; exit 1; }
  echo "$list"
}

# List the inputs of each stage
inputs() {
  case $1 in
    1)
      # The RTL files that the level's synthesis reads (VERILOG_FILES)
      rtl_files
      echo "$root/flow/common.mk" "$root/flow/$level/config.mk"
      echo "$root/constraints/$level.sdc" "$root/flow/common/synth.tcl"
      if [ "$level" = plf ]; then
        echo "$root/flow/top.mk"
        ls "$root"/build/plf_slice/views/*.lef "$root"/build/plf_slice/views/*.lib \
          "$root"/build/plf_pruner/views/*.lef "$root"/build/plf_pruner/views/*.lib
      fi ;;
    2)
      # The level's own scripts, but for its clock tree scripts (stage 4)
      # and its check before detailed routing (stage 5)
      ls "$root"/flow/$level/*.tcl | grep -v -e '/cts_[^/]*\.tcl$' -e '/route_gate\.tcl$'
      echo "$root"/flow/common/{scan_swap,layer_rc,tapcell,partition_pdn,pin_rows}.tcl ;;
    3) echo "$root"/flow/common/{place_repair,connect_supplies,scan_stitch}.tcl ;;
    4)
      ls "$root"/flow/common/cts_*.tcl
      # The level's own clock tree scripts, and the common scripts that they
      # source
      for file in "$root"/flow/$level/cts_*.tcl; do
        [ -e "$file" ] || continue
        echo "$file"
        grep -o 'PLF_COMMON)/[a-z_]*\.tcl' "$file" | sed "s|PLF_COMMON)|$root/flow/common|" | grep -v '/cts_[^/]*\.tcl$' || true
      done ;;
    5)
      echo "$root/flow/common/route_gate.tcl"
      [ -e "$root/flow/$level/route_gate.tcl" ] && echo "$root/flow/$level/route_gate.tcl"
      true ;;
    6) echo "$root/flow/common/route_report.tcl" ;;
    7) echo "$root/flow/common/eco_leaf_flavour.tcl" "$root/flow/common/views.tcl" "$root/scripts/gds_prefix.py" \
         "$root/flow/flow.mk" "$root/eco/extract.tcl" "$root/eco/vt_swap.tcl" "$root/eco/eco_session.tcl" ;;
  esac
}

# Name the last result of each stage
last_result() {
  case $1 in
    1) echo "$results/1_synth.odb" ;;
    2) echo "$results/2_floorplan.odb" ;;
    3) echo "$results/3_place.odb" ;;
    4) echo "$results/4_cts.odb" ;;
    5) echo "$results/5_route.odb" ;;
    6) echo "$results/6_final.gds" ;;
    7) echo "$views/${level}_fast.lib" ;;
  esac
}

# List a stage's results in the order in which the flow writes them
stage_files() {
  if [ "$1" = 7 ]; then
    [ -d "$eco" ] && find "$eco" -maxdepth 1 -type f | sort
    [ -d "$views" ] && find "$views" -maxdepth 1 -type f | sort
  else
    [ -d "$results" ] && find "$results" -maxdepth 1 -type f -name "$1_*" | sort
  fi
  return 0
}

# Chain the content hashes of the stages
declare -A hash
previous=$level
for stage in "${stages[@]}"; do
  files=$(inputs "$stage" | tr ' ' '\n' | sed '/^$/d')
  for file in $files; do
    [ -f "$file" ] || { echo "stage_stamps: input $file of stage $stage is missing" >&2; exit 1; }
  done
  # Of flow/flow.mk, only the settings that reach a stage count
  case $stage in
    1) settings=$(grep '^PLF_DONT_USE' "$root/flow/flow.mk") ;;
    7) settings=$(grep -E 'PLF_FINAL_VARIANT|PLF_ECO_' "$root/flow/flow.mk") ;;
    *) settings= ;;
  esac
  digest=$( { echo "$previous"; echo "$settings"; sha1sum $files | sed "s|$root/||"; } | sha1sum | cut -c1-40)
  hash[$stage]=$digest
  previous=$digest
done

mkdir -p "$stamps"
case $action in
  restore)
    kept=0
    time=$(date +%s)
    # Date the results outside the stage names, such as clock_period.txt,
    # first, because synthesis reads some of them
    [ -d "$results" ] && find "$results" -maxdepth 1 -type f ! -name '[0-9]_*' -exec touch -d "@$time" {} +
    for stage in "${stages[@]}"; do
      stamp=$stamps/$stage
      if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "${hash[$stage]}" ] && [ -e "$(last_result "$stage")" ]; then
        # Date the kept results after every source, in stage order
        for file in $(stage_files "$stage"); do
          time=$((time + 1))
          touch -d "@$time" "$file"
        done
        kept=$stage
        continue
      fi
      if [ -f "$stamp" ] || [ -n "$(stage_files "$stage")" ]; then
        echo "stage_stamps: $level stage $stage and later are made again"
        if [ "$stage" = 1 ]; then
          find "$results" -maxdepth 1 -type f ! -name '[0-9]_*' -delete
        fi
        for later in "${stages[@]}"; do
          [ "$later" -ge "$stage" ] || continue
          stage_files "$later" | xargs -r rm -f
          rm -f "$stamps/$later"
        done
      fi
      break
    done
    echo "stage_stamps: $level keeps stages 1 to $kept" ;;
  record)
    for stage in "${stages[@]}"; do
      if [ -e "$(last_result "$stage")" ]; then
        echo "${hash[$stage]}" > "$stamps/$stage"
      else
        rm -f "$stamps/$stage"
        break
      fi
    done
    echo "stage_stamps: $level stamps recorded" ;;
  *)
    echo "stage_stamps: unknown action $action" >&2
    exit 1 ;;
esac
