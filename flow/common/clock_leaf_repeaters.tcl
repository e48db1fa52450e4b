# Clock leaf repeaters
#
# A leaf of the clock tree can reach a register far from the rest of its
# sinks: the tree builder clusters sinks by distance only below a clock gate
# with many sinks, and in a channel of the top a leaf can run along a band of
# registers. The far end of such a wire breaks the clock slew limit (60 ps at
# the typical corner). Every register (flip-flop, latch or clock gate) that
# lies more than PLF_LEAF_REACH um from the driver of its clock net moves
# behind a repeater (PLF_LEAF_REPEATER) placed halfway along the wire, on the
# same net, so that its clock stays gated as it was and only its latency
# changes, by one buffer. Far registers within a third of the reach of each
# other share one repeater. Nets named in ::plf_leaf_skip_nets are left as
# they are. The placement is legalized by the caller.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {$::env(PLF_LEAF_REACH) * $dbu}]
set cluster_reach [expr {$reach_limit / 3}]
set repeater_master [[ord::get_db] findMaster $::env(PLF_LEAF_REPEATER)]
if {$repeater_master eq "NULL"} {
  utl::error FLW 904 "No master $::env(PLF_LEAF_REPEATER) for the clock leaf repeaters."
}
if {![info exists ::plf_leaf_skip_nets]} {
  set ::plf_leaf_skip_nets {}
}
proc plf_leaf_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set repeaters 0
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $::plf_leaf_skip_nets} {
    continue
  }
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [plf_leaf_centre $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} {
      continue
    }
    lassign [plf_leaf_centre $iterm] x y
    set reach [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$reach > $reach_limit} {
      lappend far [list $iterm $x $y $reach]
    }
  }
  # Farthest first: each cluster takes the far registers near its farthest
  set far [lsort -integer -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] - seed_x seed_y
    set members {}
    set rest {}
    foreach entry $far {
      lassign $entry iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $cluster_reach} {
        lappend members $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set sum_x 0
    set sum_y 0
    foreach entry $members {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set name clock_leaf_repeater_$repeaters
    set repeater [odb::dbInst_create $block $repeater_master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $output
    $repeater setLocation [expr {($driver_x + $centre_x) / 2 - [$repeater_master getWidth] / 2}] \
      [expr {($driver_y + $centre_y) / 2 - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    foreach entry $members {
      lassign $entry iterm - - reach
      $iterm disconnect
      $iterm connect $output
      utl::info FLW 905 [format "%s/%s is %.1f um from the driver of %s: behind repeater %s." \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {double($reach) / $dbu}] \
        [$net getName] $name]
      incr moved
    }
    incr repeaters
  }
}
utl::info FLW 906 "$repeaters clock leaf repeaters for $moved registers more than $::env(PLF_LEAF_REACH) um from their clock driver."
global_connect
