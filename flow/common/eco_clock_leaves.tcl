# Clock leaf ECO

# A leaf of a gated clock can reach a flop that lies far from the rest of
# its sinks, because the tree builder clusters by distance only below a
# clock gate with many sinks. A leaf wire that long breaks the clock slew
# limit at its far end. Each sink farther than PLF_ECO_LEAF_REACH from its
# leaf buffer is moved behind a repeater placed halfway along the wire, so
# that each half carries about a quarter of the wire's RC. Only the leaf
# nets and the new nets are routed again.
read_db $::env(PLF_ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit [expr {$::env(PLF_ECO_LEAF_REACH) * $dbu}]
set buffer_master [[ord::get_db] findMaster $::env(PLF_ECO_LEAF_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 971 "No master $::env(PLF_ECO_LEAF_BUFFER) for the clock leaf ECO."
}

# Find the clock nets driven by a buffer with sinks beyond the reach
proc pin_position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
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
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_position $driver] driver_x driver_y
  set far {}
  foreach sink $sinks {
    # Only registers' clock pins: a buffer further up the tree feeds a
    # whole leaf, whose latency a repeater would change
    if {![[[$sink getInst] getMaster] isSequential]} {
      continue
    }
    lassign [pin_position $sink] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_limit} {
      lappend far $sink
    }
  }
  if {[llength $far] > 0 && [llength $far] < [llength $sinks]} {
    lappend long_leaves [list $net $driver $far]
  }
}
puts "Clock leaf ECO: [llength $long_leaves] leaves reach further than $::env(PLF_ECO_LEAF_REACH) um"
if {[llength $long_leaves] == 0} {
  utl::error FLW 974 "The clock leaf ECO found no leaf to mend in $::env(PLF_ECO_SOURCE)."
}

# Start the incremental global route before any edit
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Put a repeater halfway between each leaf buffer and its far sinks
set touched_nets {}
set new_buffers {}
set index 0
foreach leaf $long_leaves {
  lassign $leaf net driver far
  lassign [pin_position $driver] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    lassign [pin_position $sink] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set far_x [expr {$sum_x / double([llength $far])}]
  set far_y [expr {$sum_y / double([llength $far])}]
  set x [expr {($driver_x + $far_x) / 2.0}]
  set y [expr {($driver_y + $far_y) / 2.0}]

  set name "clock_leaf_eco_$index"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set new_net [odb::dbNet_create $block "${name}_net"]
  $new_net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $new_net
    }
  }
  set far_names {}
  foreach sink $far {
    $sink disconnect
    $sink connect $new_net
    lappend far_names "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
  }
  $buffer setLocation [expr {int($x - [$buffer_master getWidth] / 2)}] [expr {int($y - [$buffer_master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clock leaf ECO: %s, %s behind %s at (%.1f, %.1f) um, %.1f um from its driver" \
    [$net getName] [join $far_names " "] $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
    [expr {(abs($far_x - $driver_x) + abs($far_y - $driver_y)) / $dbu}]]
  lappend touched_nets $net $new_net
  lappend new_buffers $buffer
  incr index
}

# Make room for the new buffers among the fill and decap cells
set window_x [expr {4 * $dbu}]
set row_height [$buffer_master getHeight]
foreach buffer $new_buffers {
  set buffer_box [$buffer getBBox]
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
foreach buffer $new_buffers {
  lassign [$buffer getLocation] x y
  puts [format "Clock leaf ECO: %s placed at (%.2f, %.2f) um" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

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

# Route the leaf nets and the new nets. Wires of other nets over the new
# buffers are the router's to move.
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
