# plf register regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] object_order.tcl]

# The register that drives a net, through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The registers whose data input a net reaches through buffers, inverters
# and at most one other gate, such as the one that applies a reset
proc loaded_registers {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net gates]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(DFF|SDF)} [$master getName]]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend found $inst
        }
        continue
      }
      if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
        continue
      }
      set cost [expr {[regexp {^(BUF|INV)} [$master getName]] ? 0 : 1}]
      if {$gates + $cost > 1} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet] [expr {$gates + $cost}]
        }
      }
    }
  }
  return [by_name $found]
}

# The partitions whose pins a net reaches, through buffers
proc loaded_partitions {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [by_name $found]
}

# The partitions, each slice with its group
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "plf_pruner"} {
    dict set partitions pruner $inst
  } elseif {$master eq "plf_slice"} {
    foreach bterm [[[$inst findITerm pg_req_valid] getNet] getBTerms] {
      regexp {^pg([0-9])_} [$bterm getName] -> group
    }
    dict set partitions slice$group $inst
  }
}
# Give each partition the registers next to it: the copies of the spine and
# the reset that drive only its inputs, the first stage of what it returns,
# and for a slice the first stage of its group's link and heartbeat pins.
# A slice's registers are held in the channel under it, the pruner's along
# its own pins.
set members {}
set spans {}
dict for {key partition} $partitions {
  set found {}
  set low ""
  set high ""
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set registers {}
    if {[$iterm isInputSignal]} {
      set register [driving_register $net]
      if {$register ne ""} {
        set output [[$register findITerm QN] getNet]
        if {![llength [loaded_registers $output]] && [loaded_partitions $output] eq $partition} {
          set registers [list $register]
        }
      }
    } else {
      set registers [loaded_registers $net]
    }
    if {[llength $registers]} {
      lappend found {*}$registers
      set box [$iterm getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  if {[regexp {^slice([0-9])$} $key -> group]} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[regexp "^hb${group}_" $name]
          || ([regexp {^link_up\[([0-9]+)\]$} $name -> bit] && $bit / 4 == $group)} {
        lappend found {*}[loaded_registers [$bterm getNet]]
        set box [$bterm getBBox]
        set low [expr {min($low, [$box xMin])}]
        set high [expr {max($high, [$box xMax])}]
      }
    }
  }
  set low [expr {$low - round(10.0 * $dbu)}]
  set high [expr {$high + round(10.0 * $dbu)}]
  dict set members $key [by_name $found]
  dict set spans $key [list [expr {max($low, [[$block getCoreArea] xMin])}] [expr {min($high, [[$block getCoreArea] xMax])}]]
}

# Leave out registers that serve more than one partition, such as a merged
# done or interrupt
set count {}
dict for {key found} $members {
  foreach inst $found {
    dict incr count $inst
  }
}

# Fence each partition's registers into a band of rows along its pins, a
# slice's under it at the top of the channel and the pruner's over it at
# the bottom. Other cells stay out, so the bands are kept narrow.
set channel_bottom [[[dict get $partitions pruner] getBBox] yMax]
set channel_top [[[dict get $partitions slice0] getBBox] yMin]
dict for {key found} $members {
  set partition [dict get $partitions $key]
  set found [lmap inst $found {expr {[dict get $count $inst] == 1 ? $inst : [continue]}}]
  if {![llength $found]} {
    utl::error FLW 971 "No registers found next to [$partition getName]."
  }
  lassign [dict get $spans $key] left right
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set overlap [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top && 2 * $overlap > $right - $left} {
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set rows [lsort -unique -integer -index 0 $rows]
  # Put the band's sides on the rows' site grid, inward. A side between two
  # sites let the legalizer put a register one site over the edge, and the
  # placement check then failed (DPL-0008 on u_spine.drain_peer_capture[14]
  # in a trial).
  set row [lindex [$block getRows] 0]
  set origin [lindex [$row getOrigin] 0]
  set site [[$row getSite] getWidth]
  set left [expr {$origin + (($left - $origin + $site - 1) / $site) * $site}]
  set right [expr {$origin + (($right - $origin) / $site) * $site}]
  if {$key ne "pruner"} {
    set rows [lreverse $rows]
  }
  set rows [lrange $rows 0 [expr {$::env(PLF_REGISTER_ROWS) - 1}]]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  set top [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 1}]]
  set region [odb::dbRegion_create $block [$partition getName]_registers]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region [$partition getName]_registers]
  foreach inst $found {
    $group addInst $inst
  }
  utl::info FLW 972 [format "Held %d registers by %s in (%.1f %.1f) to (%.1f %.1f) um." \
    [llength $found] [$partition getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
}
