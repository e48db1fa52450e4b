# Port skew round: clock buffer flavours on the routed top
#
# Sign-off holds the registers on the top's port paths within 5% of the
# period of their mean clock arrival at every corner (50 ps at 1.0 GHz,
# 48.08 ps at the second stepping). The clock tree repair balances them on
# placement parasitics (flow/plf/cts_repair.tcl), and after routing they
# spread further: run plf-route-8 had u_ahb_slave.address[*] at 487 ps
# against a mean of 424 ps at the slow corner (63.4 ps).
#
# This round gives clock buffers on the worst port registers' clock paths
# another flavour of their footprint: a faster one (R to L, L to SL) on a late
# register's path, a slower one (SL to L, L to R) on an early register's. No
# cell moves and no wire changes. Each trial is timed incrementally, and the
# best of each step is kept while it narrows the spread, keeps the worst
# setup at PLF_ECO_SETUP_FLOOR ps or its value before the round, whichever
# is lower, and the worst hold at PLF_ECO_HOLD_FLOOR ps or its value before;
# the hold round that follows (eco/vt_swap.tcl) mends hold. The trunk to
# the partitions and the scan lockup leaves are left as they are.
#
# The late arrival of each register is read at the slow corner, where the
# spread is widest (run plf-route-8: 63.4 ps, against 58.3 at the typical
# and 56.9 ps at the fast corner). The early arrival at the fast corner is
# reported beside it.

set ::plf_eco_round "Port skew ECO"
source [file join [file dirname [info script]] eco_session.tcl]
source $::env(PLF_ROOT)/flow/plf/cts_port_registers.tcl
puts "Port skew ECO: $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE) at $::env(PLF_PERIOD) ps"
read_sdc [need_file $::env(PLF_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::target $::env(PLF_ECO_SKEW_TARGET)
set step_limit $::env(PLF_ECO_MAX_SWAPS)

# The port registers clocked by clk, each with its clock pin
set clocked {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set clocked [[sta::sta_to_db_inst [$pin instance]] getName] $pin
}
set ::registers {}
dict for {name inst} [plf_port_registers $block] {
  if {[dict exists $clocked $name]} {
    lappend ::registers [list $name [dict get $clocked $name] $inst]
  }
}
if {[llength $::registers] < 2} {
  fail "only [llength $::registers] port registers on clk"
}

# Each register's late arrival at the slow corner and the spread about
# their mean: a list of the mean, the widest distance from it, and each
# register's name and distance
proc spread {kind} {
  set arrivals {}
  foreach register $::registers {
    lassign $register name pin
    set arrival [get_property $pin [dict get {late arrival_max_rise early arrival_min_rise} $kind]]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      fail "no $kind clock arrival at $name"
    }
    lappend arrivals [list $name $arrival]
  }
  set mean [expr {[::tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / double([llength $arrivals])}]
  set widest 0.0
  set distances {}
  foreach entry $arrivals {
    lassign $entry name arrival
    set distance [expr {$arrival - $mean}]
    lappend distances [list $name $distance]
    set widest [expr {max($widest, abs($distance))}]
  }
  return [list $mean $widest [lsort -real -decreasing -index 1 [lmap entry $distances {
    list [lindex $entry 0] [expr {abs([lindex $entry 1])}] [lindex $entry 1]}]]]
}

proc report_spread {when} {
  lassign [spread late] late_mean late_widest late_list
  lassign [spread early] early_mean early_widest early_list
  set over 0
  foreach entry $late_list {
    if {[lindex $entry 1] > $::target} {
      incr over
    }
  }
  puts [format "Port skew ECO: %s, %d port registers, late mean %.1f ps, spread %.1f ps (%d over %.1f), worst %s at %+.1f ps; early mean %.1f ps, spread %.1f ps; worst setup %.2f ps, worst hold %.2f ps" \
    $when [llength $::registers] $late_mean $late_widest $over $::target \
    [lindex $late_list 0 0] [lindex $late_list 0 2] $early_mean $early_widest [worst setup] [worst hold]]
}

# The buffers on a register's clock path, from its leaf up to the first
# cell that is not a buffer, the trunk and the lockup leaves left out
proc clock_path_buffers {inst} {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]
        || [regexp {^clock_(trunk|entry|lockup)} [$driver getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

set setup_floor [expr {min([worst setup], $::env(PLF_ECO_SETUP_FLOOR))}]
set hold_floor [expr {min([worst hold], $::env(PLF_ECO_HOLD_FLOOR))}]
report_spread before
puts [format "Port skew ECO: target %.1f ps, setup floor %.2f ps, hold floor %.2f ps" $::target $setup_floor $hold_floor]

# Each step tries every buffer on the clock paths of the five registers
# farthest from the mean, in the direction that brings each one closer
set swaps {}
for {set step 0} {$step < $step_limit} {incr step} {
  lassign [spread late] mean widest distances
  if {$widest <= $::target} {
    break
  }
  set trials [dict create]
  foreach entry [lrange $distances 0 4] {
    lassign $entry name - distance
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no instance $name"
    }
    set direction [expr {$distance > 0 ? "faster" : "slower"}]
    foreach buffer [clock_path_buffers $inst] {
      set other [other_flavour [$buffer getMaster] $direction]
      if {$other ne "" && ![dict exists $trials [$buffer getName]]} {
        dict set trials [$buffer getName] [list $buffer $other]
      }
    }
  }
  set best ""
  set best_widest [expr {$widest - 0.2}]
  dict for {name trial} $trials {
    lassign $trial buffer other
    set old [$buffer getMaster]
    $buffer swapMaster $other
    set trial_widest [lindex [spread late] 1]
    if {$trial_widest < $best_widest && [worst setup] >= $setup_floor && [worst hold] >= $hold_floor} {
      set best $trial
      set best_widest $trial_widest
    }
    $buffer swapMaster $old
  }
  if {$best eq ""} {
    puts [format "Port skew ECO: no swap narrows the spread of %.1f ps within the floors" $widest]
    break
  }
  lassign $best buffer other
  set old_name [[$buffer getMaster] getName]
  $buffer swapMaster $other
  lappend swaps [list [$buffer getName] $old_name [$other getName]]
  puts [format "Port skew ECO: %s from %s to %s, spread %.1f to %.1f ps" [$buffer getName] $old_name \
    [$other getName] $widest $best_widest]
}

report_spread after
lassign [spread late] mean widest distances
set left 0
foreach entry $distances {
  if {[lindex $entry 1] > $::target && [incr left] <= 20} {
    puts [format "Port skew ECO: left %s at %+.1f ps from the mean" [lindex $entry 0] [lindex $entry 2]]
  }
}
if {$left > 20} {
  puts "Port skew ECO: [expr {$left - 20}] more registers left over the target"
}
puts "Port skew ECO: [llength $swaps] clock buffers swapped"

set channel [open $::env(PLF_ECO_SWAP_LIST) w]
puts $channel "# Clock buffer flavour swaps written by eco/port_skew.tcl (mode $::env(SIGNOFF_MODE)): instance, old master, new master"
foreach swap $swaps {
  puts $channel [join $swap " "]
}
close $channel
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Port skew ECO: wrote $::env(PLF_ECO_SWAP_LIST) and $::env(RESULTS_DIR)/6_1_fill.odb"
