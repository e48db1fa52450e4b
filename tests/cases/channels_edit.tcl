# Channel test input

# Read the top database and change it as PLF_TEST_EDIT asks: "widen D"
# moves the easternmost slice D um east, "overlap D" moves the pruner D um
# north, "remove" deletes the pruner
read_db $::env(PLF_TEST_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PLF_TEST_EDIT) edit value

# Find the pruner and the easternmost slice by master
set pruner ""
set east ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "plf_pruner"} {
    set pruner $inst
  } elseif {$master eq "plf_slice" && ($east eq "" || [[$inst getBBox] xMin] > [[$east getBBox] xMin])} {
    set east $inst
  }
}

# Move an instance by a distance in um
proc shift {inst dx dy} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + round($dx * $::dbu)}] [expr {$y + round($dy * $::dbu)}]
  $inst setPlacementStatus $status
  puts "Moved [$inst getName] by ($dx, $dy) um"
}

switch $edit {
  widen {
    shift $east $value 0
  }
  overlap {
    shift $pruner 0 $value
  }
  remove {
    puts "Removed [$pruner getName]"
    odb::dbInst_destroy $pruner
  }
  default {
    puts "Unknown edit $edit"
    exit 1
  }
}

write_db $::env(PLF_TEST_OUT)
