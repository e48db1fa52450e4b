# Top-level scan chains

set block [ord::get_db_block]
source [file join [file dirname [info script]] object_order.tcl]
set db [ord::get_db]
set ::scan_band [expr {10 * [$block getDbUnitsPerMicron]}]
set ::scan_buffer_master [$db findMaster $::env(PLF_PORT_BUFFER)]

# Lockup latches are open while their clock is low, so each holds the bit
# that its flop launched for half a cycle
set ::scan_lockup_master [$db findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
if {$::scan_lockup_master eq "NULL"} {
  utl::error FLW 951 "No DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG) for the lockup latches."
}

# Find the clock port that a clock pin reaches back through buffers,
# inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Find the next partition pin or output port on a net, through buffers
proc next_chain_pin {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port $bterm]
      }
    }
    set buffer_output "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return [list block $iterm]
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set buffer_output [[$inst findITerm Y] getNet]
      }
    }
    set net $buffer_output
  }
  return {}
}

# Find the output pin of a block that continues the chain of an input pin
proc block_output {iterm} {
  set inst [$iterm getInst]
  regsub {^scan_in} [[$iterm getMTerm] getName] scan_out name
  return [$inst findITerm $name]
}

# Find the clock pin of a block from its Liberty view
proc block_clock {inst} {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      return $iterm
    }
  }
  return "NULL"
}

# Order objects given as {x y object} in a serpentine over bands of the
# core, south to north
proc serpentine_order {items} {
  set keyed [lmap item $items {
    lassign $item x y object
    set row [expr {$y / $::scan_band}]
    list $row [expr {$row % 2 ? -$x : $x}] $object
  }]
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Order flops so that those on one clock net follow each other, the nets by
# their mean place and the flops of each net by place. Fewer links then join
# two branches of the clock tree, whose skew would cost hold buffers.
proc clock_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set centres {}
  dict for {net members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] $net]
  }
  set ordered {}
  foreach net [serpentine_order $centres] {
    lappend ordered {*}[serpentine_order [lmap flop [dict get $groups $net] {
      list {*}[$flop getLocation] $flop
    }]]
  }
  return $ordered
}

# Find the end points of a chain's segment between ports and partitions
proc segment_ends {chain blocks segment} {
  set block [ord::get_db_block]
  if {$segment == 0} {
    set from [pin_place [$block findBTerm "scan_in\[$chain\]"]]
  } else {
    set from [pin_place [lindex $blocks [expr {$segment - 1}] 1]]
  }
  if {$segment == [llength $blocks]} {
    set to [pin_place [$block findBTerm "scan_out\[$chain\]"]]
  } else {
    set to [pin_place [lindex $blocks $segment 0]]
  }
  return [list $from $to]
}

# Manhattan distance between two points
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Centre of a port or pin
proc pin_place {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$object getAvgXY] 1 2]
}

# Drop a net's driver chain of buffers and ties that now drive nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^(BUF|HB|INV|TIE)} [[$driver getMaster] getName]]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Add a buffer or latch at a point
proc add_cell {master name input_net output_net place {clock_net "NULL"}} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set iterm [$inst findITerm [$mterm getName]]
    if {[$mterm getName] eq "CLK"} {
      $iterm connect $clock_net
    } elseif {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the scan flops by clock domain. Synchronizer stages have no scan
# twin, so a scan flop with such a name is a fault of the swap.
set synchronizer_patterns {*u_sync.meta* *u_sync.q*}
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      utl::error FLW 952 "Synchronizer stage [$inst getName] is a scan flop."
    }
  }
  dict lappend domain_flops [clock_port [$inst findITerm CLK]] $inst
}

# Find each flop that a flop of a smaller clock domain feeds, or is fed by,
# through logic. It is the first stage of a synchronizer in the other domain,
# and no chain may run through it or end on it.
proc logic_neighbours {flop forward} {
  set found {}
  set pending [list [[$flop findITerm [expr {$forward ? "QN" : "D"}]] getNet]]
  set seen [dict create]
  while {[llength $pending] && [dict size $seen] < 5000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set iterms [expr {$forward ? [$net getITerms] : [list [$net getFirstOutput]]}]
    foreach iterm $iterms {
      if {$iterm eq "NULL" || [$iterm getInst] eq $flop} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      if {$forward && ![$iterm isInputSignal]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {$forward ? [$pin isOutputSignal] : [$pin isInputSignal]} {
          lappend pending [$pin getNet]
        }
      }
    }
  }
  return $found
}

# Look from the smaller clock domains, where the crossings are few
set largest ""
dict for {domain flops} $domain_flops {
  if {$largest eq "" || [llength $flops] > [llength [dict get $domain_flops $largest]]} {
    set largest $domain
  }
}
set first_stages {}
dict for {domain flops} $domain_flops {
  if {$domain eq $largest} {
    continue
  }
  foreach flop $flops {
    foreach forward {1 0} {
      foreach other [logic_neighbours $flop $forward] {
        if {[clock_port [$other findITerm CLK]] ne $domain} {
          lappend first_stages [expr {$forward ? $other : $flop}]
        }
      }
    }
  }
}

# Leave the first stages that were swapped out of the chains
foreach flop [by_name $first_stages] {
  if {[string match SDFH* [[$flop getMaster] getName]]} {
    utl::warn FLW 953 "[$flop getName] takes data from another clock domain and stays out of the chains."
    dict for {domain flops} $domain_flops {
      dict set domain_flops $domain [lsearch -all -inline -not -exact $flops $flop]
    }
  }
}

# Follow each fabric chain from its input port through the partitions in the
# order of the netlist, to its output port
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set fabric_chains {}
set fabric_domain ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set blocks {}
  set found [next_chain_pin [$scan_in getNet]]
  while {[lindex $found 0] eq "block"} {
    set input [lindex $found 1]
    set output [block_output $input]
    if {$output eq "NULL"} {
      utl::error FLW 954 "[[$input getInst] getName] has no output for [[$input getMTerm] getName]."
    }
    lappend blocks [list $input $output]
    set found [next_chain_pin [$output getNet]]
  }
  if {![llength $blocks]} {
    continue
  }
  if {$found ne [list port $scan_out]} {
    utl::error FLW 955 "Scan chain $chain leaves the partitions elsewhere than scan_out\[$chain\]."
  }
  set clock [block_clock [[lindex $blocks 0 0] getInst]]
  if {$clock eq "NULL"} {
    utl::error FLW 956 "[[[lindex $blocks 0 0] getInst] getName] has no clock pin in its Liberty view."
  }
  set fabric_domain [clock_port $clock]
  if {[llength $fabric_chains] && [llength $blocks] != [llength [lindex $fabric_chains 0 1]]} {
    utl::error FLW 961 "Scan chain $chain passes [llength $blocks] partitions, not [llength [lindex $fabric_chains 0 1]]."
  }
  lappend fabric_chains [list $chain $blocks]
}
if {![llength $fabric_chains]} {
  utl::error FLW 957 "No scan chain runs through a partition."
}

# Give every other clock domain a spare chain of its own
set spare_chains {}
set spare [llength $fabric_chains]
foreach domain [lsort [dict keys $domain_flops]] {
  if {$domain eq $fabric_domain} {
    continue
  }
  if {$domain eq "" || $spare >= $chain_count} {
    utl::error FLW 958 "No scan chain left for the [llength [dict get $domain_flops $domain]] flops on clock '$domain'."
  }
  lappend spare_chains [list $spare $domain]
  incr spare
}

# Split the chains into segments between ports and partitions, and put each
# fabric flop in the segment that it lengthens least, ahead of the first
# partition or between two. The chains keep ending at the last partition, as
# in the netlist. The end points of a segment are the mean of the chains' pins.
set segment_count [expr {[llength [lindex $fabric_chains 0 1]] + 1}]
set ends {}
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set sums {0 0 0 0}
  foreach entry $fabric_chains {
    lassign [segment_ends {*}$entry $segment] from to
    set sums [lmap sum $sums value [concat $from $to] {expr {$sum + $value}}]
  }
  set count [llength $fabric_chains]
  lappend ends [lmap sum $sums {expr {$sum / $count}}]
}

set segment_flops [lrepeat $segment_count {}]
foreach flop [dict get $domain_flops $fabric_domain] {
  set place [$flop getLocation]
  set best 0
  set best_cost ""
  for {set segment 0} {$segment < $segment_count - 1} {incr segment} {
    lassign [lindex $ends $segment] from_x from_y to_x to_y
    set cost [expr {[distance [list $from_x $from_y] $place] + [distance $place [list $to_x $to_y]]
      - [distance [list $from_x $from_y] [list $to_x $to_y]]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $segment
      set best_cost $cost
    }
  }
  lset segment_flops $best [concat [lindex $segment_flops $best] [list $flop]]
}

# Order each segment's flops by clock net and place, and cut the order into
# one run for each chain, giving the odd flops to the chains that have fewest
set fabric_count [llength $fabric_chains]
set totals [lrepeat $fabric_count 0]
set runs [lrepeat $fabric_count [lrepeat $segment_count {}]]
for {set segment 0} {$segment < $segment_count} {incr segment} {
  set ordered [clock_order [lindex $segment_flops $segment]]
  set share [expr {[llength $ordered] / $fabric_count}]
  set extra [expr {[llength $ordered] % $fabric_count}]
  set sizes [lrepeat $fabric_count $share]
  set by_total [lsort -integer -indices $totals]
  foreach index [lrange $by_total 0 [expr {$extra - 1}]] {
    lset sizes $index [expr {$share + 1}]
  }
  set start 0
  for {set index 0} {$index < $fabric_count} {incr index} {
    set size [lindex $sizes $index]
    lset runs $index $segment [lrange $ordered $start [expr {$start + $size - 1}]]
    lset totals $index [expr {[lindex $totals $index] + $size}]
    incr start $size
  }
}

# Stitch one chain from a list of elements: flops, and partitions given by
# their input and output pins. A lockup latch on the clock of the element
# before it goes in wherever a partition is entered or left, or the clock
# changes. Each chain gets a buffer at each port.
proc stitch_chain {chain elements {runs {}}} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_nets {}

  # Start at a buffer on the input port. The port buffers are not named
  # scan_in_buffer_N, because cts_scan_order.tcl reorders the chain that
  # starts at such a buffer and would cut the partitions out of it.
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  add_cell $::scan_buffer_master "scan_in_port_buffer_$chain" $in_net $previous [pin_place $scan_in]
  set previous_clock "NULL"
  set previous_domain ""
  set previous_block 0
  set previous_place [pin_place $scan_in]

  set flops 0
  set lockups 0
  set partitions {}
  foreach element $elements {
    lassign $element kind first second
    if {$kind eq "flop"} {
      set input [$first findITerm SI]
      set output [$first findITerm QN]
      set clock_net [[$first findITerm CLK] getNet]
      set domain [clock_port [$first findITerm CLK]]
      set is_block 0
      incr flops
    } else {
      set input $first
      set output $second
      set clock_net [[block_clock [$first getInst]] getNet]
      set domain [clock_port [block_clock [$first getInst]]]
      set is_block 1
      lappend partitions [[$first getInst] getName]
    }

    # Put a lockup latch at a partition boundary or a change of clock. It is
    # placed at the element before it, whose clock it shares, so that the hold
    # check into the latch sees little skew.
    if {$previous_clock ne "NULL" && ($is_block || $previous_block || $domain ne $previous_domain)} {
      set latch_out [odb::dbNet_create $block "scan_chain_${chain}_lockup_$lockups"]
      add_cell $::scan_lockup_master "scan_lockup_${chain}_$lockups" $previous $latch_out $previous_place \
        $previous_clock
      set previous $latch_out
      incr lockups
    }

    lappend old_nets [$input getNet]
    $input disconnect
    $input connect $previous
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $old_nets]"]
      $output connect $previous
    }
    set previous_clock $clock_net
    set previous_domain $domain
    set previous_block $is_block
    set previous_place [expr {$is_block ? [pin_place $output] : [$first getLocation]}]
  }

  # End at a buffer on the output port, in place of the old driver
  lappend old_nets [$scan_out getNet]
  $scan_out disconnect
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  add_cell $::scan_buffer_master "scan_out_port_buffer_$chain" $previous $out_net [pin_place $scan_out]

  foreach net [by_name $old_nets] {
    remove_dead_drivers $net
  }
  set through [expr {[llength $partitions] ? " ([join $runs { + }]) through [join $partitions {, }]" : ""}]
  utl::info FLW 959 "Scan chain $chain on $previous_domain: $flops top flip-flops$through, $lockups lockup latches."
  incr ::scan_lockups $lockups
}

# Stitch the fabric chains, each with its runs between the partitions
set ::scan_lockups 0
for {set index 0} {$index < $fabric_count} {incr index} {
  lassign [lindex $fabric_chains $index] chain blocks
  set elements {}
  for {set segment 0} {$segment < $segment_count} {incr segment} {
    set run [lindex $runs $index $segment]
    lassign [segment_ends $chain $blocks $segment] from to

    # Enter each run at the end nearer to where the chain comes from
    if {[llength $run] > 1} {
      set first [[lindex $run 0] getLocation]
      set last [[lindex $run end] getLocation]
      if {[distance $from $last] + [distance $first $to] < [distance $from $first] + [distance $last $to]} {
        set run [lreverse $run]
      }
    }
    foreach flop $run {
      lappend elements [list flop $flop {}]
    }
    if {$segment < $segment_count - 1} {
      lappend elements [list block {*}[lindex $blocks $segment]]
    }
  }
  stitch_chain $chain $elements [lmap run [lindex $runs $index] {llength $run}]
}

# Stitch one spare chain for each other clock domain
foreach entry $spare_chains {
  lassign $entry chain domain
  set ordered [clock_order [dict get $domain_flops $domain]]
  stitch_chain $chain [lmap flop $ordered {list flop $flop {}}]
}

utl::info FLW 960 "Scan chains: [expr {$fabric_count + [llength $spare_chains]}] stitched, $::scan_lockups lockup latches."

# Join the new cells to the supplies
global_connect
