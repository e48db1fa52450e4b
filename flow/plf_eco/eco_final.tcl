# plf final ECO on the routed, filled top

# Three edits, in this order:
# - A net that has the name of an instance gets the suffix _out. The trunk's
#   delay buffers of flow/plf/cts_repair.tcl were made with their output
#   nets under their own names in run plf-route-4, which a Verilog netlist
#   cannot hold (Yosys stops on it) and which cost those nets their
#   parasitics in sign-off. The clock repair now names them so, and the
#   rename stays as a check.
# - Each instance listed in PLF_ECO_SWAPS takes another threshold voltage of
#   its cell, of the same footprint, to mend a hold miss that sign-off found.
# - A marker that the detailed router left (PLF_ECO_DRC_REPORT) between a
#   signal wire and the grid loses the grid vias beside it. A marker
#   between signal nets has their wires removed, and the router routes them
#   again on the guides that the database keeps. A new global route would
#   give every net new guides, and the router then moved wires everywhere
#   (268 markers in its first pass on run plf-route-6). Even on the stored
#   guides, the router found about 90 markers in the first fifth of its
#   first pass on that layout, so a signal marker stops the make for a look.
read_db $::env(PLF_ECO_SOURCE)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  if {[$block findNet ${name}_out] ne "NULL"} {
    utl::error FLW 991 "Net $name shares its name with an instance, and ${name}_out is taken."
  }
  $net rename ${name}_out
  puts "Final ECO: net $name renamed ${name}_out"
  incr renamed
}

set swapped 0
set swaps [open $::env(PLF_ECO_SWAPS)]
foreach line [split [read $swaps] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Names are taken as written, not as Tcl lists, since they hold brackets
  if {![regexp {^(\S+)\s+(\S+)$} $line -> inst_name master_name]} {
    utl::error FLW 992 "Unparsed line in $::env(PLF_ECO_SWAPS): $line"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database keeps the brackets of a bus bit escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 993 "No instance $inst_name or no master $master_name for the final ECO."
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 994 "$master_name does not have the footprint of [$old getName] ($inst_name)."
  }
  $inst swapMaster $master
  puts "Final ECO: $inst_name from [$old getName] to $master_name"
  incr swapped
}
close $swaps

# The router's markers, each with its nets, layer and box
if {![file readable $::env(PLF_ECO_DRC_REPORT)]} {
  utl::error FLW 995 "No marker report $::env(PLF_ECO_DRC_REPORT) for the final ECO."
}
set channel [open $::env(PLF_ECO_DRC_REPORT)]
set markers {}
set nets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^violation type:} $line]} {
    set nets {}
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 996 "The marker report names a net $name that the database lacks."
      }
      lappend nets $net
    }
  } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $nets $x0 $y0 $x1 $y1 $layer]
  } elseif {[string trim $line] ne ""} {
    utl::error FLW 998 "Unparsed line in $::env(PLF_ECO_DRC_REPORT): $line"
  }
}
close $channel
puts "Final ECO: [llength $markers] router markers"

# Mend a marker between a signal wire and the grid by removing the grid's
# vias that have a shape on the marker's layer beside it. Such a marker lies
# at a landing of the via stack from the M2 rails to an M7 strap (in runs
# plf-route-5 and plf-route-6, one each on M3), and the rail keeps its other
# stacks, one at every M7 strap. A marker between signal nets has its nets
# routed again instead.
set dbu [$block getDbUnitsPerMicron]
set window [expr {round(0.1 * $dbu)}]
set removed 0
set marker_nets {}
foreach marker $markers {
  lassign $marker nets x0 y0 x1 y1 layer
  set box_x0 [expr {round($x0 * $dbu) - $window}]
  set box_y0 [expr {round($y0 * $dbu) - $window}]
  set box_x1 [expr {round($x1 * $dbu) + $window}]
  set box_y1 [expr {round($y1 * $dbu) + $window}]
  set supplies {}
  set signals {}
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    } elseif {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend signals $net
    }
  }
  if {[llength $supplies] == 0} {
    lappend marker_nets {*}$signals
  }
  set before $removed
  foreach net $supplies {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box xMax] < $box_x0 || [$box xMin] > $box_x1
            || [$box yMax] < $box_y0 || [$box yMin] > $box_y1} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          continue
        }
        puts [format "Final ECO: %s via %s at (%.3f, %.3f) um removed beside the marker at (%s, %s) on %s" \
          [$net getName] [$via getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          $x0 $y0 $layer]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {[llength $supplies] && $removed == $before} {
    utl::error FLW 999 "No grid via on $layer beside the marker at ($x0, $y0) um."
  }
}
# Once each, in the order of their names (flow/plf/object_order.tcl): a
# plain lsort orders the handles by a memory address
source [file join [file dirname [info script]] .. plf object_order.tcl]
set marker_nets [by_name $marker_nets]
puts "Final ECO: $removed grid vias removed, [llength $marker_nets] signal nets to route again"

if {[llength $marker_nets]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
  foreach net $marker_nets {
    puts "Final ECO: net [$net getName] routed again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set channel [open $drc_report]
  set left [regexp -all {violation type:} [read $channel]]
  close $channel
  if {$left > 0} {
    utl::error FLW 997 "The final ECO's routing left $left markers ($drc_report)."
  }
  puts "Final ECO: routed again with no marker"
}

puts "Final ECO: $renamed nets renamed, $swapped cells swapped, $removed grid vias removed, [llength $marker_nets] nets routed again"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
