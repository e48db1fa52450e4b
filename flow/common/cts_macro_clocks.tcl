# SRAM clock pins on the register tree

set block [ord::get_db_block]

# Tell whether a pin of a standard cell is a register's clock
proc is_register_clock {iterm} {
  global register_clock_cache
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists register_clock_cache($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    set register_clock_cache($key) [expr {$lib_pin ne "" && ![$master isBlock]
      && [get_property $lib_pin is_register_clock]}]
  }
  return $register_clock_cache($key)
}

# Find the registers that drive a pin, through a few gates at most
proc driving_registers {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  set found {}
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set clock_pins [lmap pin [$inst getITerms] {expr {[is_register_clock $pin] ? $pin : [continue]}}]
    if {[llength $clock_pins]} {
      lappend found [lindex $clock_pins 0]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend found {*}[driving_registers $input [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Find where a register's clock leaves the ungated tree: the input of its
# clock gate, or else the input of its leaf buffer
proc clock_feed {clock_pin} {
  set net [$clock_pin getNet]
  set feed "NULL"
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [[$driver findITerm CLK] getNet]
    }
    if {$feed eq "NULL"} {
      set feed [[lindex $inputs 0] getNet]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $feed
}

# Find the cell on a net nearest a place, and its distance
proc nearest_cell {net x y} {
  set nearest ""
  set nearest_distance 0
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$iterm getInst]
      set nearest_distance $distance
    }
  }
  return [list $nearest $nearest_distance]
}

# List the inputs that the Liberty view checks against a clock pin
proc checked_inputs {master clock_name} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  set inputs {}
  foreach edge [lindex [get_timing_edges -of_objects $cell] 0] {
    if {[$edge role] in {setup hold} && [[$edge from] name] eq $clock_name} {
      lappend inputs [[$edge to] name]
    }
  }
  return [lsort -unique $inputs]
}

# Hang each SRAM clock pin on the register tree where the registers that
# drive the inputs of its port leave the ungated tree, mostly at their clock
# gate. The port is then clocked a little ahead of those registers, which
# covers its 50 ps hold time, and early for its read paths. Of those nets the
# one that feeds most of the registers and passes within 40 um of the pin is
# taken. The pin gets a buffer of its own, placed on that net nearest the pin,
# because its 25 fF would slow the tree there.
set reach [expr {40 * [$block getDbUnitsPerMicron]}]
set index 0
foreach entry $::plf_macro_clock_pins {
  lassign $entry iterm root_name
  set inst [$iterm getInst]
  set clock_name [[$iterm getMTerm] getName]
  set macro_name "[$inst getName]/$clock_name"
  set checked [checked_inputs [$inst getMaster] $clock_name]
  set counts [dict create]
  foreach input [$inst getITerms] {
    if {[[$input getMTerm] getName] ni $checked || [$input getNet] eq "NULL"} {
      continue
    }
    foreach register [driving_registers $input 4] {
      set feed [clock_feed $register]
      if {$feed ne "NULL"} {
        dict incr counts $feed
      }
    }
  }
  if {![dict size $counts]} {
    $iterm connect [$block findNet $root_name]
    utl::warn FLW 942 "$macro_name has no register tree to join and stays on $root_name."
    continue
  }

  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set feed ""
  set feed_count 0
  dict for {candidate count} $counts {
    lassign [nearest_cell $candidate $pin_x $pin_y] candidate_anchor candidate_distance
    if {$candidate_distance <= $reach && $count > $feed_count} {
      set feed $candidate
      set feed_count $count
      set anchor $candidate_anchor
      set distance $candidate_distance
    }
  }

  # Take the nearest point of the tree when those registers are far away, as
  # when one address register feeds SRAMs at both ends of the strip
  if {$feed eq ""} {
    if {![info exists all_feeds]} {
      set all_feeds {}
      foreach register [$block getInsts] {
        foreach register_pin [$register getITerms] {
          if {[$register_pin getNet] ne "NULL" && [is_register_clock $register_pin]} {
            lappend all_feeds [clock_feed $register_pin]
          }
        }
      }
      set all_feeds [lsearch -all -inline -not -exact [lsort -unique $all_feeds] NULL]
    }
    foreach candidate $all_feeds {
      lassign [nearest_cell $candidate $pin_x $pin_y] candidate_anchor candidate_distance
      if {$feed eq "" || $candidate_distance < $distance} {
        set feed $candidate
        set anchor $candidate_anchor
        set distance $candidate_distance
      }
    }
  }

  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set buffer [odb::dbInst_create $block $master "clock_macro_buffer_$index"]
  set net [odb::dbNet_create $block "clock_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$anchor getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s is clocked from %s beside %s, %.1f um away." $macro_name \
    [$feed getName] [$anchor getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
  incr index
}
global_connect
