# Channel width check

# Read the top database from PLF_CHECK_ODB
if {![info exists ::env(PLF_CHECK_ODB)] || $::env(PLF_CHECK_ODB) eq ""} {
  puts "FAIL  arguments: set PLF_CHECK_ODB"
  exit 2
}
set odb $::env(PLF_CHECK_ODB)

# The specification's cap
set channel_limit 12.0

# Read the database
puts "Checking the channels between the partitions in $odb"
if {![file readable $odb]} {
  puts "FAIL  database: $odb can't be read"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "plf"} {
  puts "FAIL  database: the design is [expr {$block eq "NULL" ? "missing" : [$block getName]}], not plf"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the partitions by master
set partitions {}
set slices 0
set pruners 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "plf_slice"} {
    incr slices
  } elseif {$master eq "plf_pruner"} {
    incr pruners
  } else {
    continue
  }
  set box [$inst getBBox]
  puts [format "Partition %s (%s): (%.3f, %.3f) to (%.3f, %.3f) um, %s" [$inst getName] $master \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] \
    [$inst getPlacementStatus]]
  if {![$inst isPlaced]} {
    puts "FAIL  placed: [$inst getName] is not placed"
    exit 1
  }
  lappend partitions [list [$inst getName] $master [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$slices != 4 || $pruners != 1} {
  puts "FAIL  partitions: $slices slices and $pruners pruners, the plan has 4 and 1"
  exit 1
}

# Return whether a partition other than the two named lies in a box
proc blocked {first second left bottom right top} {
  foreach partition $::partitions {
    lassign $partition name master xmin ymin xmax ymax
    if {$name ni [list $first $second] && $xmin < $right && $xmax > $left && $ymin < $top && $ymax > $bottom} {
      return 1
    }
  }
  return 0
}

# Measure every pair of partitions that face each other across a gap with no
# other partition in it. Two partitions face each other when their spans
# overlap along one axis, and the channel is the gap along the other.
set failures 0
set passes 0
set kinds [dict create]
set count [llength $partitions]
for {set i 0} {$i < $count} {incr i} {
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $partitions $i] name_a master_a axmin aymin axmax aymax
    lassign [lindex $partitions $j] name_b master_b bxmin bymin bxmax bymax
    set overlap_x [expr {min($axmax, $bxmax) - max($axmin, $bxmin)}]
    set overlap_y [expr {min($aymax, $bymax) - max($aymin, $bymin)}]
    if {$overlap_x > 0 && $overlap_y > 0} {
      puts "FAIL  overlap/$name_a/$name_b: the partitions overlap"
      incr failures
      continue
    }
    if {$overlap_x > 0} {
      set low [expr {min($aymax, $bymax)}]
      set high [expr {max($aymin, $bymin)}]
      set box [list [expr {max($axmin, $bxmin)}] $low [expr {min($axmax, $bxmax)}] $high]
      set facing [expr {$overlap_x / $dbu}]
      set direction "north-south"
    } elseif {$overlap_y > 0} {
      set low [expr {min($axmax, $bxmax)}]
      set high [expr {max($axmin, $bxmin)}]
      set box [list $low [expr {max($aymin, $bymin)}] $high [expr {min($aymax, $bymax)}]]
      set facing [expr {$overlap_y / $dbu}]
      set direction "east-west"
    } else {
      continue
    }
    if {[blocked $name_a $name_b {*}$box]} {
      continue
    }
    set width [expr {($high - $low) / $dbu}]
    set kind [join [lsort [list $master_a $master_b]] -]
    dict incr kinds $kind
    set detail [format "%.3f um %s, facing along %.3f um, at most %.1f" $width $direction $facing $channel_limit]
    if {$width > 0.0 && $width <= $channel_limit} {
      puts "PASS  channel/$name_a/$name_b: $detail"
      incr passes
    } else {
      puts "FAIL  channel/$name_a/$name_b: $detail"
      incr failures
    }
  }
}

# Require the channels of the planned floorplan: three in the slice row and
# at least one between the row and the pruner strip
set between_slices [expr {[dict exists $kinds plf_slice-plf_slice] ? [dict get $kinds plf_slice-plf_slice] : 0}]
set over_pruner [expr {[dict exists $kinds plf_pruner-plf_slice] ? [dict get $kinds plf_pruner-plf_slice] : 0}]
if {$between_slices == 3 && $over_pruner >= 1} {
  puts "PASS  channels_found: $between_slices between slices, $over_pruner between the slice row and the pruner"
  incr passes
} else {
  puts "FAIL  channels_found: $between_slices between slices (3 planned), $over_pruner between the slice row and the pruner (1 or more planned)"
  incr failures
}

# Report the top logic region, which is not a partition and has no edge of
# its own in the database, so no channel is measured there
set core [$block getCoreArea]
foreach partition $partitions {
  lassign $partition name master xmin ymin xmax ymax
  if {$master eq "plf_pruner"} {
    puts [format "INFO  top_region: no channel is measured to the top logic region, %s begins %.3f um from the core's west edge" \
      $name [expr {($xmin - [$core xMin]) / $dbu}]]
  }
}

puts "Checked plf: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
