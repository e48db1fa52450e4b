# Flat-timing gain round
#
# A partition's own round times a path from one of its input pins against
# the partition's port budget, and the top's round times it through the
# partition's timing view, so a miss that only the flat timing across the
# levels shows is seen by neither. This round reads such endpoints of the
# partition from PLF_ECO_GAINS, one line each, "PIN GAIN_PS", where GAIN_PS
# is the flat miss plus the rounds' setup target, and raises each endpoint's
# setup slack in the partition by that much over its slack at the start.
#
# It swaps only cells of the endpoint's own chain: walking the worst path
# back from the endpoint, each cell whose output drives nothing but the next
# pin of the path, up to the first that fans out or a register or port.
# Such a cell lies on no other path, so a swap changes no other endpoint's
# setup or hold, nor the hold that the partition's view asks at its pin.
# Each step takes the one swap (the next faster flavour of the same
# footprint) with the best gain, and the level's worst hold stays above its
# floor. No cell moves and no wire changes. The swaps are added to
# PLF_ECO_SWAP_LIST.

set ::plf_eco_round "Flat gain round"
source [file join [file dirname [info script]] eco_session.tcl]

puts "Flat gain round: $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE) at $::env(PLF_PERIOD) ps"
read_sdc [need_file $::env(PLF_SDC)]
set_propagated_clock [all_clocks]

set hold_floor [expr {min([worst hold], $::env(PLF_ECO_HOLD_TARGET))}]

# Read the endpoints and their gains; every line must parse
set gains {}
set channel [open [need_file $::env(PLF_ECO_GAINS)]]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9]+(?:\.[0-9]+)?)$} $line -> pin_name gain]} {
    close $channel
    fail "line $number of $::env(PLF_ECO_GAINS) is not 'PIN GAIN_PS': $line"
  }
  if {[dict exists $gains $pin_name]} {
    close $channel
    fail "line $number of $::env(PLF_ECO_GAINS) names $pin_name again"
  }
  dict set gains $pin_name $gain
}
close $channel
if {![dict size $gains]} {
  fail "$::env(PLF_ECO_GAINS) names no endpoint"
}

# The worst setup path to a pin, which must exist
proc worst_path {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    fail "no setup path ends at [get_full_name $pin]"
  }
  return [lindex $ends 0]
}

# The cells of the endpoint's own chain that have a faster flavour, each as
# its database instance
proc chain_cells {path} {
  set found {}
  set next ""
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      break
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set master [$inst getMaster]
    if {[sta::pin_direction $pin] ne "output"} {
      set next $db_pin
      continue
    }
    if {[$master isSequential] || [$master isBlock]} {
      break
    }
    set net [$db_pin getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      break
    }
    # The output drives the next pin of the path and nothing else
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] || [lindex $loads 0] ne $next} {
      break
    }
    if {![$inst isDoNotTouch]} {
      lappend found $inst
    }
    set next ""
  }
  return $found
}

set swaps {}
set short {}
dict for {pin_name gain} $gains {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    fail "$pin_name names no single pin of [[ord::get_db_block] getName]"
  }
  set start [expr {[[worst_path $pin] slack] * 1e12}]
  set goal [expr {$start + $gain}]
  set cells [chain_cells [[worst_path $pin] path]]
  puts [format "Flat gain round: %s at %.1f ps, goal %.1f ps (gain %.1f), %d cells in its own chain: %s" \
    $pin_name $start $goal $gain [llength $cells] [join [lmap inst $cells {$inst getName}] " "]]
  set slack $start
  while {$slack < $goal} {
    set best ""
    set best_slack $slack
    foreach inst $cells {
      set old [$inst getMaster]
      set new [other_flavour $old faster]
      if {$new eq ""} {
        continue
      }
      $inst swapMaster $new
      set trial [expr {[[worst_path $pin] slack] * 1e12}]
      set allowed [expr {[worst hold] >= $hold_floor}]
      $inst swapMaster $old
      if {$trial > $best_slack + 0.05 && $allowed} {
        set best $inst
        set best_slack $trial
      }
    }
    if {$best eq ""} {
      break
    }
    set old_name [[$best getMaster] getName]
    $best swapMaster [other_flavour [$best getMaster] faster]
    lappend swaps [list [$best getName] $old_name [[$best getMaster] getName]]
    puts [format "Flat gain round: %s from %s to %s, %s %.1f to %.1f ps" [$best getName] $old_name \
      [[$best getMaster] getName] $pin_name $slack $best_slack]
    set slack $best_slack
  }
  puts [format "Flat gain round: %s %s, %.1f ps of the %.1f ps gain" $pin_name \
    [expr {$slack >= $goal ? "met" : "SHORT"}] [expr {$slack - $start}] $gain]
  if {$slack < $goal} {
    lappend short $pin_name
  }
}

puts [format "Flat gain round: after, worst setup %.2f ps, worst hold %.2f ps (floor %.2f), %d cells swapped" \
  [worst setup] [worst hold] $hold_floor [llength $swaps]]
if {[llength $short]} {
  puts "Flat gain round: short of the gain at [llength $short] endpoints: [join $short { }]"
}

# Add the swaps to the round's list and write the database
set channel [open $::env(PLF_ECO_SWAP_LIST) a]
puts $channel "# Added by eco/flat_gain.tcl from [file tail $::env(PLF_ECO_GAINS)]"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
puts "Flat gain round: wrote $::env(PLF_ECO_SWAP_LIST) and $::env(RESULTS_DIR)/6_1_fill.odb"
