# plf_pruner macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the group banks and the reduction masks by master, in name order
set banks {}
set masks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_128x64 { lappend banks [list [$inst getName] $inst] }
    fakeregfile_64x64 { lappend masks [list [$inst getName] $inst] }
  }
}
if {[llength $banks] != 8 || [llength $masks] != 2} {
  utl::error FLW 912 "Expected eight banks and two mask macros, found [llength $banks] and [llength $masks]."
}
set banks [lmap pair [lsort -dictionary -index 0 $banks] {lindex $pair 1}]
set masks [lmap pair [lsort -dictionary -index 0 $masks] {lindex $pair 1}]

# Spread the macros over ten even slots, the masks in the third and eighth, so
# that every lookup port has banks near it. Each macro stands upright with its
# pins west into the logic of its slot. The banks are flush with the north edge.
# The masks are flush with the south edge, because their 28 um is no multiple
# of the M4 pitch, and only there do they sit both flush and on track.
set slots [list \
  [lindex $banks 0] [lindex $banks 1] [lindex $masks 0] [lindex $banks 2] [lindex $banks 3] \
  [lindex $banks 4] [lindex $banks 5] [lindex $masks 1] [lindex $banks 6] [lindex $banks 7]]
set slot_width [expr {$core_width / [llength $slots]}]
set index 0
foreach inst $slots {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$core_x + ($index + 0.5) * $slot_width - $width / 2}]
  if {[$master getName] eq "fakeregfile_64x64"} {
    set y $core_bottom
  } else {
    set y [expr {$core_top - $height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}
