# plf_pruner clock tree repair

# The tree builder can leave a register on a branch net, whose driver also
# feeds the next level of buffers, or at the far end of a leaf whose other
# sinks sit close to the leaf buffer. Both wires ended over the clock slew
# limit once routed (74.6 ps on a branch and 69.7 ps on a leaf, against 60 ps
# at the typical corner). Such a register moves to the nearest leaf buffer of
# its own clock, behind the same clock gate or behind none, so that it keeps
# its clock and its enable. This runs before the common repair, so that the
# scan order and the timing repair see the final tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_only [expr {[info exists ::env(PLF_CLOCK_REHOME_REPORT)] && $::env(PLF_CLOCK_REHOME_REPORT)}]

# Find the driver of a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Tell whether a cell belongs to the tree: its output drives a clock net
proc is_tree_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Tell whether a cell is a buffer in the Liberty view
proc is_clock_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Name the clock gate behind which a net lies, or else the root net of its
# tree. Any other cell on the way up ends the walk, so that a net behind it
# matches no other.
proc clock_domain {net} {
  global clock_domain_cache
  set start [$net getName]
  if {[info exists clock_domain_cache($start)]} {
    return $clock_domain_cache($start)
  }
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      set domain [$net getName]
      break
    }
    set inst [$driver getInst]
    if {![is_clock_buffer $inst]} {
      set domain [$inst getName]
      break
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set domain [$inst getName]
      break
    }
  }
  set clock_domain_cache($start) $domain
  return $domain
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move each leaf buffer to the centre of its registers, and put a repeater
# on each wire that reaches a register or clock gate over PLF_LEAF_REACH um,
# first, so that the distances below are those of the final leaves
source $::env(PLF_COMMON)/clock_leaf_centre.tcl
source $::env(PLF_COMMON)/clock_leaf_repeaters.tcl

# Sort the clock nets by name, so that the result repeats
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [list [$net getName] $net]
  }
}
set clock_nets [lsort -index 0 $clock_nets]

# List the leaf buffers and the registers to move
set far_reach [expr {$::env(PLF_CLOCK_REHOME_REACH) * $dbu}]
set far_ratio $::env(PLF_CLOCK_REHOME_RATIO)
set leaves {}
set movers {}
foreach entry $clock_nets {
  set net [lindex $entry 1]
  set driver [clock_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_inst [$driver getInst]
  lassign [cell_centre $driver_inst] driver_x driver_y
  set branch 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set branch 1
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lassign [cell_centre $inst] x y
      lappend registers [list $iterm [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
  }
  if {![llength $registers]} {
    continue
  }
  if {$branch} {
    foreach register $registers {
      lappend movers [list {*}$register $net branch]
    }
    continue
  }
  if {[is_clock_buffer $driver_inst]} {
    lappend leaves [list [$driver_inst getName] $net $driver_x $driver_y [clock_domain $net]]
  }

  # A leaf register is far when it lies beyond the reach and beyond the
  # ratio times the median distance of the leaf's registers
  set distances [lsort -integer [lmap register $registers {lindex $register 1}]]
  set median [lindex $distances [expr {([llength $distances] - 1) / 2}]]
  foreach register $registers {
    set distance [lindex $register 1]
    if {$distance > $far_reach && $distance > $far_ratio * $median} {
      lappend movers [list {*}$register $net far]
    }
  }
}
set leaves [lsort -index 0 $leaves]
utl::info FLW 914 [format "%d leaf buffers, %d registers on a branch net or far from their leaf buffer." \
  [llength $leaves] [llength $movers]]

# Move each register, in name order, to the nearest leaf buffer of its own
# domain with room left, ties broken by the buffer's name. A far register
# moves only to a leaf buffer at less than half its present distance.
set leaf_extra $::env(PLF_CLOCK_REHOME_EXTRA)
set movers [lsort -command {apply {{a b} {
  string compare [[[lindex $a 0] getInst] getName] [[[lindex $b 0] getInst] getName]
}}} $movers]
set moved 0
set stayed 0
foreach mover $movers {
  lassign $mover iterm distance net reason
  set inst [$iterm getInst]
  set domain [clock_domain $net]
  lassign [cell_centre $inst] x y
  set limit [expr {$reason eq "far" ? $distance / 2 : $far_reach}]
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf leaf_name leaf_net leaf_x leaf_y leaf_domain
    if {$leaf_domain ne $domain || $leaf_net eq $net} {
      continue
    }
    if {[info exists added($leaf_name)] && $added($leaf_name) >= $leaf_extra} {
      continue
    }
    set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$leaf_distance < $limit} {
      lappend candidates [list $leaf_name $leaf_net $leaf_distance]
    }
  }
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {![llength $candidates]} {
    set message [format "%s (%s, %.1f um from the driver of %s) has no leaf buffer of %s within %.1f um and stays." \
      $name $reason [expr {double($distance) / $dbu}] [$net getName] $domain [expr {double($limit) / $dbu}]]
    if {$reason eq "branch"} {
      utl::warn FLW 915 $message
    } else {
      utl::info FLW 918 $message
    }
    incr stayed
    continue
  }
  lassign [lindex [lsort -integer -index 2 $candidates] 0] leaf_name leaf_net leaf_distance
  incr added($leaf_name)
  utl::info FLW 916 [format "%s (%s) moves from %s, %.1f um, to %s, %.1f um." $name $reason \
    [$net getName] [expr {double($distance) / $dbu}] [$leaf_net getName] [expr {double($leaf_distance) / $dbu}]]
  if {!$report_only} {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr moved
}
utl::info FLW 917 [format "%d registers moved to a nearer leaf buffer, %d stayed%s." $moved $stayed \
  [expr {$report_only ? " (report only, nothing changed)" : ""}]]

if {!$report_only} {
  source $::env(PLF_COMMON)/cts_repair.tcl
}
