# Pin rows on the north and south edges

# Spread the ports of each pattern, in the order given and buses in bit order,
# evenly over the span from x_start to x_end (um) of the north or south edge.
# A pattern is matched against the port name without its bit index.
proc place_pin_row {edge patterns x_start x_end} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M5]
  set pitch [expr {double([$layer getPitch]) / $dbu}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set offset [expr {double([lindex [[$block findTrackGrid $layer] getGridX] 0]) / $dbu}]

  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      regsub {\[[0-9]+\]$} $name {} stem
      if {[string match $pattern $stem]} {
        lappend matched $name
      }
    }
    if {![llength $matched]} {
      utl::error FLW 901 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $matched]
  }

  set die [$block getDieArea]
  if {$edge eq "north"} {
    set y [expr {double([$die yMax]) / $dbu}]
  } else {
    set y [expr {double([$die yMin]) / $dbu}]
  }

  set step [expr {($x_end - $x_start) / [llength $names]}]
  if {$step < 2 * $pitch} {
    utl::error FLW 902 "[llength $names] pins do not fit between $x_start and $x_end um."
  }
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {round(($x - $offset) / $pitch) * $pitch + $offset}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
      -pin_size [list $width [expr {4 * $pitch}]] -force_to_die_boundary
    incr index
  }
  utl::info FLW 903 [format "Placed %d pins on the %s edge from %.1f to %.1f um." [llength $names] $edge $x_start $x_end]
}
