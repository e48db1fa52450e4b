# Clock leaf repeater flavour

# The routed base keeps its leaf repeaters (clock_leaf_*) in the flavour that
# the tree was built with. Each one takes PLF_ECO_LEAF_REPEATER here, a cell
# of the same footprint and pin shapes, so no cell moves and no wire changes.
# A register behind an L repeater is clocked about 14 ps earlier at SS than
# behind an R one, which keeps the port registers within 5% of the mean
# arrival at the second stepping's period too.
read_db $::env(PLF_ECO_SOURCE)
set block [ord::get_db_block]
set new_master [[ord::get_db] findMaster $::env(PLF_ECO_LEAF_REPEATER)]
if {$new_master eq "NULL"} {
  utl::error FLW 971 "No master $::env(PLF_ECO_LEAF_REPEATER) for the clock leaf repeaters."
}

# Describe a master's outline and pin shapes
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# Swap each leaf repeater that has another flavour
set swapped 0
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match clock_leaf_* [$inst getName]]} {
    continue
  }
  incr repeaters
  set old_master [$inst getMaster]
  if {$old_master eq $new_master} {
    continue
  }
  if {[footprint $old_master] ne [footprint $new_master]} {
    utl::error FLW 972 "[$inst getName]: [$old_master getName] and [$new_master getName] differ in outline or pin shapes."
  }
  $inst swapMaster $new_master
  puts "Leaf repeater flavour: [$inst getName] from [$old_master getName] to [$new_master getName]"
  incr swapped
}
if {$repeaters == 0} {
  utl::error FLW 974 "No clock leaf repeater in $::env(PLF_ECO_SOURCE)."
}
puts "Leaf repeater flavour: $swapped of $repeaters repeaters swapped"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "Leaf repeater flavour: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
