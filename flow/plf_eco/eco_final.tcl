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
# - The signal nets of the markers that the detailed router left
#   (PLF_ECO_DRC_REPORT) lose their wires and are routed again, with the
#   rest of the routing fixed. In run plf-route-5 the router ended its 57
#   passes with one spacing marker on M3 beside the grid's via stack.
#   The router follows the guides that the database keeps from the flow's
#   global route. A new global route, even an incremental one, gives every
#   net new guides, and on the routed top in run plf-route-6 the router then
#   moved wires everywhere and found 268 markers in its first pass.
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

# The router's markers
if {![file readable $::env(PLF_ECO_DRC_REPORT)]} {
  utl::error FLW 995 "No marker report $::env(PLF_ECO_DRC_REPORT) for the final ECO."
}
set channel [open $::env(PLF_ECO_DRC_REPORT)]
set markers 0
set marker_nets {}
foreach line [split [read $channel] \n] {
  if {[regexp {^violation type:} $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 996 "The marker report names a net $name that the database lacks."
      }
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        lappend marker_nets $net
      }
    }
  }
}
close $channel
set marker_nets [lsort -unique $marker_nets]
puts "Final ECO: [llength $marker_nets] signal nets of $markers router markers are routed again"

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

puts "Final ECO: $renamed nets renamed, $swapped cells swapped, [llength $marker_nets] nets routed again"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
