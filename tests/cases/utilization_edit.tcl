# Utilization test input

# Read the database and change it as PLF_TEST_EDIT asks: "height H" sets
# the core's height to H um from its south edge, "unroute" removes every
# signal wire
read_db $::env(PLF_TEST_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PLF_TEST_EDIT) edit value

switch $edit {
  height {
    set core [$block getCoreArea]
    set top [expr {[$core yMin] + round($value * $dbu)}]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $top]
    puts [format "Set the core to %.3f x %.3f um" [expr {double([$core dx]) / $dbu}] $value]
  }
  unroute {
    set removed 0
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "Removed the wires of $removed signal nets"
  }
  default {
    puts "Unknown edit $edit"
    exit 1
  }
}

write_db $::env(PLF_TEST_OUT)
