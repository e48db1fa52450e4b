# plf final ECO on the routed, filled top

# Two edits that need no new wire, so the routing stays as the router left
# it (run plf-route-4):
# - A net that has the name of an instance gets the suffix _out. The trunk's
#   delay buffers of flow/plf/cts_repair.tcl were made with their output
#   nets under their own names, which a Verilog netlist cannot hold (Yosys
#   stops on it) and which cost those nets their parasitics in sign-off.
# - Each instance listed in PLF_ECO_SWAPS takes another threshold voltage of
#   its cell, of the same footprint, to mend a hold miss that sign-off found.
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

puts "Final ECO: $renamed nets renamed, $swapped cells swapped"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
