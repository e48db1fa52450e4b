# Clock leaf ECO

# A leaf of a gated clock can serve flops that lie far apart, because the
# tree builder clusters by distance only below a clock gate with many
# sinks. Each such leaf gets a second buffer beside its far sinks, driven
# from the same parent net, so both leaves stay at one depth of the tree.
# Only the touched nets are routed again.
read_db $::env(PLF_ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {$::env(PLF_ECO_LEAF_SPAN) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(PLF_ECO_LEAF_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 971 "No master $::env(PLF_ECO_LEAF_BUFFER) for the clock leaf ECO."
}

# Find the leaves that span too far
set long_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  if {![string match BUF* [$driver_master getName]]} {
    continue
  }
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $span_limit} {
    lappend long_leaves [list $net $driver $sinks]
  }
}
puts "Clock leaf ECO: [llength $long_leaves] leaves span more than $::env(PLF_ECO_LEAF_SPAN) um"

# Start the incremental global route before any edit
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Split each leaf along its longer side where the two parts span least, and
# keep the part with the driver
set touched_nets {}
set new_buffers {}
set index 0
foreach leaf $long_leaves {
  lassign $leaf net driver sinks
  set box [$net getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $sink $x $y]
  }
  set keyed [lsort -real -index 0 $keyed]
  set count [llength $keyed]
  set best_split 1
  set best_cost ""
  for {set split 1} {$split < $count} {incr split} {
    set cost [expr {[lindex $keyed [expr {$split - 1}] 0] - [lindex $keyed 0 0] \
      + [lindex $keyed end 0] - [lindex $keyed $split 0]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_split $split
    }
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_position [expr {$axis == 0 ? $driver_x : $driver_y}]
  set low [lrange $keyed 0 [expr {$best_split - 1}]]
  set high [lrange $keyed $best_split end]
  set low_distance [expr {abs(([lindex $low 0 0] + [lindex $low end 0]) / 2.0 - $driver_position)}]
  set high_distance [expr {abs(([lindex $high 0 0] + [lindex $high end 0]) / 2.0 - $driver_position)}]
  set far [expr {$low_distance > $high_distance ? $low : $high}]

  # Place the new buffer at the far half's centre
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set x [expr {$sum_x / [llength $far]}]
  set y [expr {$sum_y / [llength $far]}]

  # Feed the new buffer from the leaf buffer's own input net
  set leaf_input ""
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set leaf_input [$iterm getNet]
    }
  }
  set name "clock_leaf_eco_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $new_net setNonDefaultRule [$net getNonDefaultRule]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $leaf_input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  foreach entry $far {
    set sink [lindex $entry 1]
    $sink disconnect
    $sink connect $new_net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock leaf ECO: %s, %d sinks over %.1f um, %d moved to %s at (%.1f, %.1f) um" \
    [$net getName] [llength $sinks] [expr {double([$box dx] + [$box dy]) / $dbu}] \
    [llength $far] $name [expr {$x / $dbu}] [expr {$y / $dbu}]]
  lappend touched_nets $net $new_net $leaf_input
  lappend new_buffers $buffer
  incr index
}

# Make room for the new buffers among the fill and decap cells
set window_x [expr {4 * $dbu}]
foreach buffer $new_buffers {
  set buffer_box [$buffer getBBox]
  set row_height [$buffer_master getHeight]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$buffer_box xMin] - $window_x && [$box xMin] < [$buffer_box xMax] + $window_x
        && [$box yMax] > [$buffer_box yMin] - $row_height && [$box yMin] < [$buffer_box yMax] + $row_height} {
      odb::dbInst_destroy $inst
    }
  }
}

# Legalize the new buffers alone, a site clear of their neighbours
set buffer_names {}
foreach buffer $new_buffers {
  lappend buffer_names [$buffer getName]
}
set_placement_padding -instances [get_cells $buffer_names] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Collect the signal nets of every cell within a window of a box
proc neighbour_nets {block box window_x window_y} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > [$box xMin] - $window_x && [$other xMin] < [$box xMax] + $window_x
        && [$other yMax] > [$box yMin] - $window_y && [$other yMin] < [$box yMax] + $window_y} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

# Remove the wires of a list of nets
proc destroy_wires {nets} {
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Route the touched nets again, and the nets of the new buffers' neighbours,
# whose pin access the new cells can change
foreach buffer $new_buffers {
  lappend touched_nets {*}[neighbour_nets $block [$buffer getBBox] $window_x $row_height]
}
puts "Clock leaf ECO: [llength [lsort -unique $touched_nets]] nets are routed again"
destroy_wires $touched_nets

global_route -end_incremental

# Route, and free the pins that the router finds without an access point.
# The first routing found its access points before any wire existed, so a
# pin of an untouched cell can find none among its neighbours' wires. Their
# nets, and the pin's own, are routed again.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $log]]
  if {[llength $pins] == 0 || $attempt == 3} {
    utl::error FLW 972 "Detailed routing of the clock leaf ECO failed: $message"
  }
  set freed {}
  foreach entry $pins {
    regexp {Pin (\S+)/\S+ does not} $entry -> inst_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 973 "The router names an instance $inst_name that the database lacks."
    }
    lappend freed {*}[neighbour_nets $block [$inst getBBox] [expr {2 * $dbu}] $row_height]
  }
  puts "Clock leaf ECO: attempt $attempt, [llength $pins] pins without access, [llength [lsort -unique $freed]] nets freed"
  destroy_wires $freed
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Clock leaf ECO: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
