# Placed database check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLF_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(PLF_CHECK_SDC)]} {
  set sdc $::env(PLF_CHECK_SDC)
} else {
  set sdc $::env(SDC_FILE)
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "CHECK FAIL: $message"
}

# Read the constraints in the mode given, and fail on any warning, such as a
# name that matches nothing
puts "Checking $sdc in mode $::env(SIGNOFF_MODE)"
utl::redirectStringBegin
set code [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$code} {
  fail "reading $sdc stopped: $message"
}
foreach line [split $log "\n"] {
  if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
    fail "constraints: $line"
  }
}

# Report every endpoint without a check, every input or output without a
# delay, every register without a clock and every loop. In shift mode OpenSTA
# passes no clock through a clock gate whose SE is held at 1, so the registers
# behind the gates read as unclocked there. Only func is judged here, and
# signoff times the shift mode on its own.
if {$::env(SIGNOFF_MODE) ne "shift"} {
  puts "Checking timing structure"
  foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $problem 1 end]
    fail "timing: [lindex $problem 0] ([llength $objects]: [lrange $objects 0 4])"
  }
}

# Check that every instance is placed and every supply pin is on a supply net
# of its kind
puts "Checking placement and supply pins"
set unplaced 0
set floating 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ne "POWER" && $kind ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr floating
      if {$floating <= 5} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {$floating > 5} {
  fail "$floating supply pins in all are not on a supply net"
}
# Check that each macro is upright, on the grid, inside the core and flush with
# its north or south edge, and that its pin edge faces at least 5 um of core
# that no macro covers
puts "Checking macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set clearance [expr {5 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is in [$inst getOrient], not upright"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {[$box yMax] != [$core yMax] && [$box yMin] != [$core yMin]} {
    fail "macro $name is not flush with the core's north or south edge"
  }

  set pins_west 0
  set pins_east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      incr pins_west
    } else {
      incr pins_east
    }
  }
  if {$pins_west && $pins_east} {
    fail "macro $name has pins on both sides"
  }
  if {$pins_west} {
    set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
  }
  lassign $front front_left front_bottom front_right front_top
  if {$front_left < [$core xMin] || $front_right > [$core xMax]} {
    fail "pin edge of macro $name lies within 5 um of the core's edge"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $front_right && [$obox xMax] > $front_left
        && [$obox yMin] < $front_top && [$obox yMax] > $front_bottom} {
      fail "pin edge of macro $name faces macro [$other getName] within 5 um"
    }
    if {[$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]
        && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
      fail "macro $name overlaps macro [$other getName]"
    }
  }
}
puts "Checked [llength $macros] macros and [llength [$block getInsts]] instances"

# Trace the grid to every macro and tap. Movable cells are removed first,
# because they sit on their rows only after detailed placement.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    odb::dbInst_destroy $inst
  }
}
puts "Checking the grid"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
}

if {$failures} {
  puts "CHECK FAILED: $failures problems in $::env(PLF_CHECK_ODB)"
  exit 1
}
puts "CHECK PASSED: $::env(PLF_CHECK_ODB) in mode $::env(SIGNOFF_MODE)"
