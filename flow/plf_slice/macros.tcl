# plf_slice macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the region map and the two payload words by master
set region_map {}
set payload {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x32 { lappend region_map $inst }
    fakeregfile_128x64 { lappend payload $inst }
  }
}
if {[llength $region_map] != 1 || [llength $payload] != 2} {
  utl::error FLW 911 "Expected one region map and two payload macros, found [llength $region_map] and [llength $payload]."
}
set payload [lmap pair [lsort -dictionary -index 0 [lmap inst $payload {list [$inst getName] $inst}]] {lindex $pair 1}]

# Place a macro upright, flush with the core's north edge
proc place_north {inst x top orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Stand the region map at a third of the width, pins west towards the request
# stages, and the payload words back to back at three fifths, word 0 with its
# pins west and word 1 mirrored with its pins east, so that every pin edge faces
# standard cells.
set macro_width [expr {double([[[lindex $payload 0] getMaster] getWidth]) / $dbu}]
place_north $region_map [expr {$core_x + 0.33 * $core_width}] $core_top R0
place_north [lindex $payload 0] [expr {$core_x + 0.60 * $core_width}] $core_top R0
place_north [lindex $payload 1] [expr {$core_x + 0.60 * $core_width + $macro_width}] $core_top MY
