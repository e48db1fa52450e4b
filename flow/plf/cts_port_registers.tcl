# plf port registers
#
# The registers on the top's port paths: the endpoints of timed paths from
# the data inputs and the startpoints of timed paths to the outputs, as the
# constraints read in the session time them. The clock ports, the scan
# controls (held by case analysis in the sign-off modes, free in the flow
# mode) and the partitions (timed against the top by their views) are left
# out. The clock tree repair (cts_repair.tcl) balances these registers'
# clock arrivals, and the final ECO's port skew round (eco/port_skew.tcl)
# keeps them within the port skew limit. A structural trace through logic
# alone, used before, found 559 of the pruner's port registers where
# sign-off counts 914: it left out the registers that the reset input
# reaches, and one of them was the pruner's farthest from the mean. Timed,
# the pruner gives the same 914. Returns a dict of instance name to database
# instance.
proc plf_port_register_inst {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    return $inst
  }
  return ""
}

proc plf_port_registers {block} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^scan_(en|mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_(en|mode)$} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_instances [dict create]
  foreach end [find_timing_paths -from $inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set inst [plf_port_register_inst [$end pin]]
    if {$inst ne ""} {
      dict set port_instances [$inst getName] $inst
    }
  }
  # A path lists its pins from the endpoint back to the clock source: the
  # first register on the way back launched it
  foreach end [find_timing_paths -to $outputs -group_path_count 1000000 \
      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
      set inst [plf_port_register_inst $pin]
      if {$inst ne ""} {
        dict set port_instances [$inst getName] $inst
        break
      }
    }
  }
  return $port_instances
}
