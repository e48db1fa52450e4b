# plf port registers
#
# The registers on the top's port paths: those that a data port reaches
# through logic alone, forward from an input or backward from an output.
# The clock, reset and scan ports are left out, and so are the partitions,
# which are timed against the top by their views. The clock tree repair
# (cts_repair.tcl) balances these registers' clock arrivals, and the final
# ECO's clock round (eco/port_skew.tcl) keeps them within the port skew
# limit. Returns a dict of instance name to database instance.
proc plf_port_registers {block} {
  set port_instances [dict create]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(clk|ref_clk|rst_n|ref_rst_n|scan_.*)$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]]
  }
  set visited [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net direction
    if {[dict exists $visited $direction,[$net getName]]} {
      continue
    }
    dict set visited $direction,[$net getName] 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inst_master [$inst getMaster]
      if {[$inst_master isBlock]} {
        continue
      }
      if {[$inst_master isSequential]} {
        dict set port_instances [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"
            && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend pending [list $other_net $direction]
        }
      }
    }
  }
  return $port_instances
}
