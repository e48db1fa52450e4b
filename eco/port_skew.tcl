# Port skew round: clock buffer flavours on the routed top
#
# Sign-off holds the registers on the top's port paths within 5% of the
# period of the mean clock arrival of all registers on the clock, at every
# corner (50 ps at 1.0 GHz, 48.08 ps at the second stepping). The clock tree repair balances them on
# placement parasitics (flow/plf/cts_repair.tcl), and after routing they
# spread further: run plf-route-8 had u_ahb_slave.address[*] at 487 ps
# against a mean of 424 ps at the slow corner (63.4 ps).
#
# This round gives clock buffers and clock gates on the clock paths of the
# port registers over the target another flavour of their footprint: a
# faster one (R to L, L to SL) on a late register's path, a slower one (SL
# to L, L to R) on an early register's. No cell moves and no wire changes.
# Each trial is timed incrementally, and the best of each step is kept
# while it lowers the excess over the target (the sum of the squares of
# each register's distance beyond it), lets the widest distance grow by
# nothing, keeps the worst setup at PLF_ECO_SETUP_FLOOR ps or its value
# before the round, whichever is lower, and the worst hold at
# PLF_ECO_HOLD_FLOOR ps or its value before; the hold round that follows
# (eco/vt_swap.tcl) mends hold. The trunk to the partitions and the scan
# lockup leaves are left as they are.
#
# A step once had to narrow the widest distance alone: on run plf-route-9's
# database it stopped after one swap at 44.8 ps, with 35 registers of
# several leaves between 38 and 44.8 ps, where no single swap could move
# the widest by the 0.2 ps it asked for.
#
# The spread is judged at the slow corner, where it is widest (run
# plf-route-8: 63.4 ps, against 58.3 at the typical and 56.9 ps at the fast
# corner), and the fast corner's is reported beside it.

set ::plf_eco_round "Port skew ECO"
source [file join [file dirname [info script]] eco_session.tcl]
source $::env(PLF_ROOT)/flow/plf/cts_port_registers.tcl
puts "Port skew ECO: $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE) at $::env(PLF_PERIOD) ps"
read_sdc [need_file $::env(PLF_SDC)]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set ::target $::env(PLF_ECO_SKEW_TARGET)
set step_limit $::env(PLF_ECO_MAX_SWAPS)

# The port registers clocked by clk, each with its clock pin, and the clock
# pins of every register on clk, the partitions left out
set clocked {}
set ::all_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend ::all_pins $pin
  dict set clocked [$inst getName] $pin
}
set ::registers {}
dict for {name inst} [plf_port_registers $block] {
  if {[dict exists $clocked $name] && [[$inst getMaster] isSequential]} {
    lappend ::registers [list $name [dict get $clocked $name] $inst]
  }
}
if {[llength $::registers] < 2} {
  fail "only [llength $::registers] port registers on clk"
}

# The port budgets, and sign-off's port skew, count from the mean clock
# latency of all the registers on the clock, midway between early and late
# arrival at each corner (mean_clock_arrival of the constraints' helper).
# The round reads the late arrival at the slow corner and the early one at
# the fast corner, and scales each distance from the mean by the ratio of
# its mean to the helper's, measured once here. Before this, the round
# measured the port registers against their own mean, and took run
# plf-route-9 to a spread of 33.6 ps by that measure where sign-off read
# 49.0 ps against the mean of all registers.
proc mean_arrival {property} {
  set sum 0.0
  foreach pin $::all_pins {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || abs($arrival) > 1e9} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $::all_pins]}]
}
if {[info commands mean_clock_arrival] eq ""} {
  fail "the constraints did not load mean_clock_arrival"
}
set ::scale [dict create \
  late [expr {[mean_arrival arrival_max_rise] / [mean_clock_arrival clk slow]}] \
  early [expr {[mean_arrival arrival_min_rise] / [mean_clock_arrival clk fast]}]]
puts [format "Port skew ECO: %d registers on clk; late arrival over latency %.4f at the slow corner, early arrival over latency %.4f at the fast corner" \
  [llength $::all_pins] [dict get $::scale late] [dict get $::scale early]]

# The distance of each port register from the mean of all registers, in
# latency: a list of the mean, the widest distance, and each register's
# name, absolute distance and distance, widest first
proc spread {kind} {
  set property [dict get {late arrival_max_rise early arrival_min_rise} $kind]
  set scale [dict get $::scale $kind]
  set mean [mean_arrival $property]
  set widest 0.0
  set excess 0.0
  set distances {}
  foreach register $::registers {
    lassign $register name pin
    set distance [expr {([get_property $pin $property] - $mean) / $scale}]
    lappend distances [list $name [expr {abs($distance)}] $distance]
    set widest [expr {max($widest, abs($distance))}]
    if {abs($distance) > $::target} {
      set excess [expr {$excess + (abs($distance) - $::target) ** 2}]
    }
  }
  return [list [expr {$mean / $scale}] $widest [lsort -real -decreasing -index 1 $distances] $excess]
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
  puts [format "Port skew ECO: %s, %d port registers, slow corner mean latency %.1f ps, spread %.1f ps (%d over %.1f), worst %s at %+.1f ps; fast corner mean %.1f ps, spread %.1f ps; worst setup %.2f ps, worst hold %.2f ps" \
    $when [llength $::registers] $late_mean $late_widest $over $::target \
    [lindex $late_list 0 0] [lindex $late_list 0 2] $early_mean $early_widest [worst setup] [worst hold]]
}

# The buffers and clock gates on a register's clock path, from its leaf up
# to the first cell that is neither, the trunk and the lockup leaves left
# out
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
    if {$driver eq "" || ![regexp {^(BUF|HB|ICG)} [[$driver getMaster] getName] -> kind]
        || [regexp {^clock_(trunk|entry|lockup)} [$driver getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
  }
  return $found
}

# Clock buffers and gates that clock no port register and at least 40
# registers on clk. A slower flavour on one of them moves the mean later,
# and a faster one earlier: where the port registers lie late of the mean
# as a group, this is the move that is left once their own paths are at
# their fastest flavour. In run plf-route-9, the clock tree repair had
# balanced the port registers against their own mean, which lay 17.5 ps
# after the mean of all registers at placement.
set cone [dict create]
set port_ancestors [dict create]
set port_names [lmap register $::registers {lindex $register 0}]
foreach pin $::all_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set is_port [expr {[lsearch -exact $port_names [$inst getName]] >= 0}]
  foreach buffer [clock_path_buffers $inst] {
    dict incr cone [$buffer getName]
    if {$is_port} {
      dict set port_ancestors [$buffer getName] 1
    }
  }
}
set ::mean_movers {}
dict for {name count} $cone {
  if {$count >= 40 && ![dict exists $port_ancestors $name]} {
    lappend ::mean_movers [$block findInst $name]
  }
}
puts "Port skew ECO: [llength $::mean_movers] clock buffers and gates clock no port register and 40 registers or more"

set setup_floor [expr {min([worst setup], $::env(PLF_ECO_SETUP_FLOOR))}]
set hold_floor [expr {min([worst hold], $::env(PLF_ECO_HOLD_FLOOR))}]
report_spread before
puts [format "Port skew ECO: target %.1f ps, setup floor %.2f ps, hold floor %.2f ps" $::target $setup_floor $hold_floor]

# Each step tries every buffer and clock gate on the clock paths of the
# twelve registers farthest from the mean over the target, in the direction
# that brings each one closer, and every mean mover in the direction that
# brings the mean towards the farthest one
set swaps {}
for {set step 0} {$step < $step_limit} {incr step} {
  lassign [spread late] mean widest distances excess
  if {$widest <= $::target} {
    break
  }
  set trials [dict create]
  foreach entry [lrange $distances 0 11] {
    lassign $entry name size distance
    if {$size <= $::target} {
      break
    }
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
  set mover_direction [expr {[lindex $distances 0 2] > 0 ? "slower" : "faster"}]
  foreach buffer $::mean_movers {
    set other [other_flavour [$buffer getMaster] $mover_direction]
    if {$other ne "" && ![dict exists $trials [$buffer getName]]} {
      dict set trials [$buffer getName] [list $buffer $other]
    }
  }
  set best ""
  set best_excess [expr {$excess - 1.0}]
  set best_widest $widest
  dict for {name trial} $trials {
    lassign $trial buffer other
    set old [$buffer getMaster]
    $buffer swapMaster $other
    lassign [spread late] - trial_widest - trial_excess
    if {$trial_excess < $best_excess && $trial_widest <= $widest
        && [worst setup] >= $setup_floor && [worst hold] >= $hold_floor} {
      set best $trial
      set best_excess $trial_excess
      set best_widest $trial_widest
    }
    $buffer swapMaster $old
  }
  if {$best eq ""} {
    puts [format "Port skew ECO: no swap lowers the excess %.1f ps2 (spread %.1f ps) within the floors" $excess $widest]
    break
  }
  lassign $best buffer other
  set old_name [[$buffer getMaster] getName]
  $buffer swapMaster $other
  lappend swaps [list [$buffer getName] $old_name [$other getName]]
  puts [format "Port skew ECO: %s from %s to %s, spread %.1f to %.1f ps, excess %.1f to %.1f ps2" [$buffer getName] $old_name \
    [$other getName] $widest $best_widest $excess $best_excess]
}

report_spread after
lassign [spread late] mean widest distances excess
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
