# Partition utilization check

# Read the level and the database from PLF_CHECK_LEVEL and PLF_CHECK_ODB
foreach name {PLF_CHECK_LEVEL PLF_CHECK_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  arguments: set PLF_CHECK_LEVEL and PLF_CHECK_ODB"
    exit 2
  }
}
set level $::env(PLF_CHECK_LEVEL)
set odb $::env(PLF_CHECK_ODB)

# Targets of the specification, macro counts and minimum core heights of the plan
set targets {plf_slice 54.0 plf_pruner 48.0}
set tolerance 2.0
set macro_counts {plf_slice 3 plf_pruner 10}
set minimum_heights {plf_slice 50.0 plf_pruner 31.0}
if {![dict exists $targets $level]} {
  puts "FAIL  arguments: no utilization target for level $level"
  exit 2
}
set target [dict get $targets $level]

# Read the database
puts "Checking the utilization of $level in $odb"
if {![file readable $odb]} {
  puts "FAIL  database: $odb can't be read"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  database: the design is [expr {$block eq "NULL" ? "missing" : [$block getName]}], not $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set rows [$block getRows]
if {![llength $rows] || $core_area <= 0.0} {
  puts "FAIL  database: no rows or no core area"
  exit 1
}
set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / $dbu}]

# Sort the instances into macros, standard cells and the physical cells left out
set counts [dict create cells 0 macros 0 taps 0 fill 0 decap 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp {^TAPCELL} $name]} {
    dict incr counts taps
  } elseif {[regexp {^DECAP} $name]} {
    dict incr counts decap
  } elseif {[$master getType] in {CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [regexp {^FILL} $name]} {
    dict incr counts fill
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells: %d, %.1f um2 (%d taps, %d fill and %d decap cells left out)" \
  [dict get $counts cells] $cell_area [dict get $counts taps] [dict get $counts fill] [dict get $counts decap]]
puts [format "Macros: %d, %.1f um2" [dict get $counts macros] $macro_area]
puts [format "Core: %.3f x %.3f um, %.1f um2" $core_width $core_height $core_area]

# Refuse a database that is not the level's final one
set failures 0
if {[dict get $counts cells] == 0} {
  puts "FAIL  cells: the database holds no standard cells"
  incr failures
}
if {[dict get $counts macros] != [dict get $macro_counts $level]} {
  puts "FAIL  macros: [dict get $counts macros] macros, the plan has [dict get $macro_counts $level]"
  incr failures
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "FAIL  routed: no signal net is routed, so this is not a final database"
  incr failures
}
if {$failures} {
  puts "Checked $level: 0 passed, $failures failed"
  exit 1
}

# Compare with the target
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set passed [expr {abs($utilization - $target) <= $tolerance}]
puts [format "%s  utilization: %.1f%%, the specification's %.1f%% +- %.1f points (%+.1f)" \
  [expr {$passed ? "PASS" : "FAIL"}] $utilization $target $tolerance [expr {$utilization - $target}]]

# Derive the core that gives exactly the target with the same cells and
# macros. A slice keeps its width, the pitch of the slices along the top's
# row. The pruner keeps its length under the slices. Either way only the
# height changes, rounded up to whole rows and held to the plan's minimum.
set needed_area [expr {100.0 * ($cell_area + $macro_area) / $target}]
set exact_height [expr {$needed_area / $core_width}]
set row_count [expr {int(ceil($exact_height / $row_height - 1e-9))}]
set minimum [dict get $minimum_heights $level]
set minimum_rows [expr {int(ceil($minimum / $row_height - 1e-9))}]
set note ""
if {$row_count < $minimum_rows} {
  set row_count $minimum_rows
  set note [format ", held to the plan's minimum of %.1f um" $minimum]
}
set rounded_height [expr {$row_count * $row_height}]
set margin_x [expr {([$die dx] - [$core dx]) / $dbu}]
set margin_y [expr {([$die dy] - [$core dy]) / $dbu}]
puts [format "Core for exactly %.1f%%: %.3f x %.3f um, %.1f um2 (width kept)" \
  $target $core_width $exact_height $needed_area]
puts [format "Core in whole rows: %.3f x %.3f um, %d rows of %.3f um, %.1f%%%s" \
  $core_width $rounded_height $row_count $row_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $rounded_height)}] $note]
puts [format "Die with the present margins: %.3f x %.3f um" \
  [expr {$core_width + $margin_x}] [expr {$rounded_height + $margin_y}]]

# Show the other way to reach the target, the height kept and the width derived
puts [format "Alternative, height kept: %.3f x %.3f um" [expr {$needed_area / $core_height}] $core_height]

puts "Checked $level: [expr {$passed ? 1 : 0}] passed, [expr {$passed ? 0 : 1}] failed"
exit [expr {$passed ? 0 : 1}]
