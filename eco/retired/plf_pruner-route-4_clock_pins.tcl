# Clock pin moves on a routed partition

# Each listed register clock pin leaves its clock net for the output net of a
# nearby leaf buffer of the same tree, and both nets are routed again. No cell
# is added or moved.
source $::env(SCRIPTS_DIR)/util.tcl

# Start from the routed database before the filler cells, which the source
# (the base's filled database) adds: beside them the router found no access
# point on some scan enable pins (DRT-1231). The fillers are placed again
# after the routing.
set routed [file join [file dirname $::env(PLF_ECO_SOURCE)] 5_2_route.odb]
if {![file readable $routed]} {
  utl::error FLW 1016 "No routed database $routed before the filler cells."
}
read_db $routed
set block [ord::get_db_block]

# Read the moves, one register and its new leaf buffer a line
if {![file readable $::env(PLF_ECO_CLOCK_PINS)]} {
  utl::error FLW 1010 "No clock pin list $::env(PLF_ECO_CLOCK_PINS)."
}
set channel [open $::env(PLF_ECO_CLOCK_PINS)]
set moves {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength [split $line " "]] != 2} {
    utl::error FLW 1011 "Unparsed line in $::env(PLF_ECO_CLOCK_PINS): $line"
  }
  lappend moves [split $line " "]
}
close $channel
if {[llength $moves] == 0} {
  utl::error FLW 1012 "The clock pin list $::env(PLF_ECO_CLOCK_PINS) names no move."
}

# Move each pin, keeping the nets whose wires must be laid again
set nets {}
foreach move $moves {
  lassign $move register_name leaf_name
  set register [$block findInst $register_name]
  set leaf [$block findInst $leaf_name]
  if {$register eq "NULL" || $leaf eq "NULL" || ![string match clkbuf_leaf_* $leaf_name]} {
    utl::error FLW 1013 "No register $register_name or no leaf buffer $leaf_name for a clock pin move."
  }
  set pin [$register findITerm CLK]
  set old_net [$pin getNet]
  set new_net [[$leaf findITerm Y] getNet]
  if {$pin eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL"
      || [$old_net getSigType] ne "CLOCK" || [$new_net getSigType] ne "CLOCK"} {
    utl::error FLW 1014 "$register_name and $leaf_name are not both on clock nets."
  }
  $pin disconnect
  $pin connect $new_net
  puts "Clock pin move: $register_name from [$old_net getName] to [$new_net getName]"
  foreach net [list $old_net $new_net] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}

# Route the changed nets again
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "Clock pin move: net [$net getName] routed again"
}
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
set channel [open $drc_report]
set left [regexp -all {violation type:} [read $channel]]
close $channel
if {$left > 0} {
  utl::error FLW 1015 "The clock pin moves left $left router markers ($drc_report)."
}

# Place the filler cells again
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Clock pin move: [llength $moves] pins moved, [llength $nets] nets routed again with no marker"
