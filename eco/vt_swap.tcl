# Threshold-voltage swap round

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  utl::error FLW 1001 "Timing ECO: $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Load the routed database and its extracted parasitics
read_db [need_file $::env(PLF_ECO_SOURCE)]
read_spef -corner slow [need_file $::env(PLF_ECO_SPEF_SLOW)]
read_spef -corner fast [need_file $::env(PLF_ECO_SPEF_FAST)]
set ::clock_tree_built 1
puts "Timing ECO: $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE) at $::env(PLF_PERIOD) ps"
read_sdc [need_file $::env(PLF_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_target $::env(PLF_ECO_SETUP_TARGET)
set hold_target $::env(PLF_ECO_HOLD_TARGET)
set path_limit $::env(PLF_ECO_ENDPOINTS)
set swap_limit $::env(PLF_ECO_MAX_SWAPS)

proc worst {side} {
  return [sta::worst_slack -[dict get {setup max hold min} $side]]
}

proc count_ends {side target} {
  set check [dict get {setup max hold min} $side]
  return [llength [find_timing_paths -path_delay $check -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]]
}

puts [format "Timing ECO: before, worst setup %.2f ps (%d endpoints under %.1f), worst hold %.1f ps" \
  [worst setup] [count_ends setup $setup_target] $setup_target [worst hold]]

# Find the faster flavour of a standard cell: R to L, L to SL
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base flavour]} {
    return ""
  }
  set next [dict get {R L L SL} $flavour]
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}

# Collect the cells on the data side of a path that may take a faster flavour.
# The path lists its pins from the endpoint back to the launching clock, so
# the walk stops at the first register.
proc path_candidates {path} {
  set found {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      if {[sta::pin_direction $pin] eq "output"} {
        break
      }
      continue
    }
    if {[sta::pin_direction $pin] ne "output" || [$inst isDoNotTouch]} {
      continue
    }
    set out_net [[sta::sta_to_db_pin $pin] getNet]
    if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} {
      continue
    }
    if {[faster_master $master] ne ""} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

# Swap cells on the worst paths, the best gain first, until every endpoint
# meets the target. Each trial is timed incrementally and undone unless it
# is the best of its path.
set swaps {}
set hold_floor [expr {min([worst hold], $hold_target)}]
for {set step 0} {[llength $swaps] < $swap_limit} {incr step} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_target \
    -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  set progress 0
  foreach end $ends {
    set end_pin [$end pin]
    set end_name [get_full_name $end_pin]
    set start_slack [expr {[$end slack] * 1e12}]
    set best ""
    set best_slack $start_slack
    foreach inst [path_candidates [$end path]] {
      set old [$inst getMaster]
      set new [faster_master $old]
      $inst swapMaster $new
      set slack [get_property $end_pin slack_max]
      set hold [worst hold]
      $inst swapMaster $old
      if {$slack > $best_slack + 0.05 && $hold >= $hold_floor} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      continue
    }
    set old_name [[$best getMaster] getName]
    $best swapMaster [faster_master [$best getMaster]]
    lappend swaps [list [$best getName] $old_name [[$best getMaster] getName]]
    puts [format "Timing ECO: %s from %s to %s, %s %.1f to %.1f ps" [$best getName] $old_name \
      [[$best getMaster] getName] $end_name $start_slack $best_slack]
    set progress 1
    break
  }
  if {!$progress} {
    puts "Timing ECO: no swap helps the [llength $ends] endpoints left under $setup_target ps"
    foreach end $ends {
      puts [format "Timing ECO: left %s at %.2f ps, %d cells that may swap" [get_full_name [$end pin]] \
        [expr {[$end slack] * 1e12}] [llength [path_candidates [$end path]]]]
    }
    break
  }
}

# Count the changes and the share of SLVT cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
# A latch that borrows time ends its path at zero slack, so the count of
# failing endpoints starts below zero
set setup_ends [count_ends setup -0.01]
puts [format "Timing ECO: after, worst setup %.2f ps (%d endpoints under 0), worst hold %.1f ps" \
  [worst setup] $setup_ends [worst hold]]
puts [format "Timing ECO: %d cells swapped of %d (%.2f%%), SLVT %d (%.2f%%)" [llength $swaps] $cells \
  [expr {100.0 * [llength $swaps] / $cells}] $slvt [expr {100.0 * $slvt / $cells}]]

# Write the swaps and the database
set channel [open $::env(PLF_ECO_SWAP_LIST) w]
puts $channel "# Threshold-voltage swaps written by eco/vt_swap.tcl: instance, old master, new master"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Timing ECO: wrote $::env(PLF_ECO_SWAP_LIST) and $::env(RESULTS_DIR)/6_1_fill.odb"
