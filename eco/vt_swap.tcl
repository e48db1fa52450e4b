# Threshold-voltage swap round
#
# PLF_ECO_SIDE chooses the side. A setup round gives cells on the worst setup
# paths the next faster flavour of their footprint (R to L, L to SL), and
# keeps the worst hold above its floor. A hold round gives cells on the data
# side of the worst hold paths, the launching register included, the next
# slower flavour (SL to L, L to R), and keeps every path through a swapped
# cell above a setup floor. No cell moves and no wire changes.

set ::plf_eco_round "Timing ECO"
source [file join [file dirname [info script]] eco_session.tcl]

set side setup
if {[info exists ::env(PLF_ECO_SIDE)]} {
  set side $::env(PLF_ECO_SIDE)
}
if {$side ni {setup hold}} {
  fail "unknown side $side"
}

puts "Timing ECO: $side round, $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE) at $::env(PLF_PERIOD) ps"
read_sdc [need_file $::env(PLF_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_target $::env(PLF_ECO_SETUP_TARGET)
set hold_target $::env(PLF_ECO_HOLD_TARGET)
set path_limit $::env(PLF_ECO_ENDPOINTS)
set swap_limit $::env(PLF_ECO_MAX_SWAPS)

proc count_ends {side target} {
  set check [dict get {setup max hold min} $side]
  return [llength [find_timing_paths -path_delay $check -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]]
}

puts [format "Timing ECO: before, worst setup %.2f ps (%d endpoints under %.1f), worst hold %.2f ps (%d endpoints under %.1f)" \
  [worst setup] [count_ends setup $setup_target] $setup_target \
  [worst hold] [count_ends hold $hold_target] $hold_target]

# The other flavour of a standard cell (eco/eco_session.tcl): faster in a
# setup round, slower in a hold round
proc other_master {master side} {
  return [other_flavour $master [dict get {setup faster hold slower} $side]]
}

# Collect the cells on the data side of a path that may take the other
# flavour. The path lists its pins from the endpoint back to the launching
# clock, so the walk stops at the first register, which a hold round may
# also swap: its clock-to-output delay lies on the data side. Each cell is
# given as its database instance and its timing instance.
proc path_candidates {path side} {
  set found {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    set output [expr {[sta::pin_direction $pin] eq "output"}]
    if {[$master isSequential] || [$master isBlock]} {
      if {$output} {
        if {$side eq "hold" && [$master isSequential] && ![$inst isDoNotTouch]
            && [other_master $master $side] ne ""} {
          lappend found [list $inst [$pin instance]]
        }
        break
      }
      continue
    }
    if {!$output || [$inst isDoNotTouch]} {
      continue
    }
    set out_net [[sta::sta_to_db_pin $pin] getNet]
    if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} {
      continue
    }
    if {[other_master $master $side] ne ""} {
      lappend found [list $inst [$pin instance]]
    }
  }
  return [lsort -unique $found]
}

# The worst setup slack of the paths through any pin of a timing instance
proc inst_setup_slack {sta_inst} {
  set worst 1e30
  set pins [$sta_inst pin_iterator]
  while {[$pins has_next]} {
    set slack [get_property [$pins next] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  $pins finish
  return $worst
}

# Swap cells on the worst paths, the best gain of each path, until every
# endpoint meets the target. Each trial is timed incrementally and undone unless it
# is the best of its path. A setup round keeps the worst hold above its
# floor; a hold round keeps every path through the swapped cell at
# PLF_ECO_HOLD_SETUP_FLOOR or more, so that it takes no setup margin that
# the second stepping needs.
set check [dict get {setup max hold min} $side]
set target [dict get [list setup $setup_target hold $hold_target] $side]
set hold_floor [expr {min([worst hold], $hold_target)}]
if {$side eq "hold"} {
  set setup_floor $::env(PLF_ECO_HOLD_SETUP_FLOOR)
}
set swaps {}
set stuck {}
for {set step 0} {[llength $swaps] < $swap_limit} {incr step} {
  set ends [find_timing_paths -path_delay $check -slack_max $target \
    -group_path_count $path_limit -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # Read every path before any trial: a trial times the design again, and
  # the path objects of the search do not outlive that
  set work {}
  foreach end $ends {
    set end_name [get_full_name [$end pin]]
    if {![dict exists $stuck $end_name]} {
      lappend work [list [$end pin] $end_name [expr {[$end slack] * 1e12}] \
        [path_candidates [$end path] $side]]
    }
  }
  # An earlier swap of this pass may have moved an endpoint, so each starts
  # from its slack of the moment
  set progress 0
  foreach item $work {
    lassign $item end_pin end_name - candidates
    set start_slack [get_property $end_pin slack_$check]
    if {$start_slack >= $target || [llength $swaps] >= $swap_limit} {
      continue
    }
    set best ""
    set best_slack $start_slack
    foreach candidate $candidates {
      lassign $candidate inst sta_inst
      set old [$inst getMaster]
      set new [other_master $old $side]
      if {$new eq ""} {
        # Swapped already in this pass
        continue
      }
      $inst swapMaster $new
      set slack [get_property $end_pin slack_$check]
      if {$side eq "setup"} {
        set allowed [expr {[worst hold] >= $hold_floor}]
      } else {
        set allowed [expr {[inst_setup_slack $sta_inst] >= $setup_floor}]
      }
      $inst swapMaster $old
      if {$slack > $best_slack + 0.05 && $allowed} {
        set best $inst
        set best_slack $slack
      }
    }
    if {$best eq ""} {
      dict set stuck $end_name $start_slack
      continue
    }
    set old_name [[$best getMaster] getName]
    $best swapMaster [other_master [$best getMaster] $side]
    lappend swaps [list [$best getName] $old_name [[$best getMaster] getName]]
    puts [format "Timing ECO: %s from %s to %s, %s %s %.1f to %.1f ps" [$best getName] $old_name \
      [[$best getMaster] getName] $end_name $side $start_slack $best_slack]
    set progress 1
  }
  if {!$progress} {
    break
  }
}

# List the endpoints that stay under the target
set left [find_timing_paths -path_delay $check -slack_max $target \
  -group_path_count $path_limit -endpoint_path_count 1]
if {[llength $left]} {
  puts "Timing ECO: no swap helps the [llength $left] endpoints left under $target ps ($side)"
  foreach end $left {
    puts [format "Timing ECO: left %s at %.2f ps, %d cells that may swap" [get_full_name [$end pin]] \
      [expr {[$end slack] * 1e12}] [llength [path_candidates [$end path] $side]]]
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
puts [format "Timing ECO: after, worst setup %.2f ps (%d endpoints under 0), worst hold %.2f ps (%d endpoints under 0)" \
  [worst setup] [count_ends setup -0.01] [worst hold] [count_ends hold -0.01]]
puts [format "Timing ECO: %d cells swapped of %d (%.2f%%), SLVT %d (%.2f%%)" [llength $swaps] $cells \
  [expr {100.0 * [llength $swaps] / $cells}] $slvt [expr {100.0 * $slvt / $cells}]]

# Write the swaps and the database
set channel [open $::env(PLF_ECO_SWAP_LIST) w]
puts $channel "# Threshold-voltage swaps written by eco/vt_swap.tcl ($side round, mode $::env(SIGNOFF_MODE)): instance, old master, new master"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Timing ECO: wrote $::env(PLF_ECO_SWAP_LIST) and $::env(RESULTS_DIR)/6_1_fill.odb"
