# plf outline

# Read the partitions' sizes from their abstracts
set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice [$db findMaster plf_slice]
set pruner [$db findMaster plf_pruner]
if {$slice eq "NULL" || $pruner eq "NULL"} {
  utl::error FLW 941 "The abstracts of plf_slice and plf_pruner are not loaded."
}
set slice_width [$slice getWidth]
set slice_height [$slice getHeight]
set pruner_width [$pruner getWidth]
set pruner_height [$pruner getHeight]
utl::info FLW 942 [format "Slice %.3f x %.3f um, pruner %.3f x %.3f um." \
  [expr {double($slice_width) / $dbu}] [expr {double($slice_height) / $dbu}] \
  [expr {double($pruner_width) / $dbu}] [expr {double($pruner_height) / $dbu}]]

# Partitions go on a grid in x that is a multiple of the site and of the
# pitch of every vertical layer that carries a partition pin, so that those
# pins stay on the top's tracks
set site ""
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set row [$site getHeight]
set grid [$site getWidth]
set pin_layers {}
foreach master [list $slice $pruner] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL"} {
          dict set pin_layers [$layer getName] [$layer getPitch]
        }
      }
    }
  }
}
dict for {name pitch} $pin_layers {
  set a $grid
  set b $pitch
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  set grid [expr {$grid / $a * $pitch}]
}

# Slices in one row from the west edge with a channel between them, the
# spine channel under them, and the pruner against the east edge. Rows for
# the port buffers run along the north and south edges.
set channel [expr {round($::env(PLF_SLICE_CHANNEL) * $dbu)}]
set spine [expr {round($::env(PLF_SPINE_CHANNEL) * $dbu)}]
set port_rows [expr {$::env(PLF_PORT_ROWS) * $row}]
set margin_x $grid
set margin_y [expr {2 * $row}]

set slice_step [expr {int(ceil(double($slice_width + $channel) / $grid)) * $grid}]
set slice_x {}
for {set group 0} {$group < 4} {incr group} {
  lappend slice_x [expr {$margin_x + $group * $slice_step}]
}
set core_right [expr {[lindex $slice_x end] + $slice_width}]
set core_right [expr {$margin_x + int(ceil(double($core_right - $margin_x) / [$site getWidth])) * [$site getWidth]}]
set pruner_x [expr {($core_right - $pruner_width) / $grid * $grid}]

set pruner_y [expr {$margin_y + $port_rows}]
set slice_y [expr {$pruner_y + $pruner_height + $spine}]
set slice_y [expr {$margin_y + int(ceil(double($slice_y - $margin_y) / $row)) * $row}]
set core_top [expr {$slice_y + $slice_height}]
set core_top [expr {$margin_y + int(ceil(double($core_top - $margin_y) / $row)) * $row + $port_rows}]

# Hand the outline to the floorplan and the places to the partition script
set ::env(DIE_AREA) [lmap value [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] {
  expr {double($value) / $dbu}
}]
set ::env(CORE_AREA) [lmap value [list $margin_x $margin_y $core_right $core_top] {
  expr {double($value) / $dbu}
}]
set ::plf_places [dict create pruner [list $pruner_x $pruner_y]]
for {set group 0} {$group < 4} {incr group} {
  dict set ::plf_places slice$group [list [lindex $slice_x $group] $slice_y]
}
utl::info FLW 943 "Die $::env(DIE_AREA), core $::env(CORE_AREA) um, partition grid [expr {double($grid) / $dbu}] um for pins on [dict keys $pin_layers]."
