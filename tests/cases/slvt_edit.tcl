# SLVT test input

# Read the database and change it as PLF_TEST_EDIT asks: "swap N" swaps
# one in N RVT and LVT cells to its SLVT twin, "foreign" adds a cell whose
# master name carries no ASAP7 threshold voltage
read_db $::env(PLF_TEST_IN)
set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(PLF_TEST_EDIT) edit every

switch $edit {
  swap {
    set seen 0
    set swapped 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        continue
      }
      incr seen
      if {$seen % $every} {
        continue
      }
      set twin [$db findMaster ${stem}SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
      }
    }
    puts "Swapped $swapped of $seen RVT and LVT cells to SLVT"
  }
  foreign {
    set lib [odb::dbLib_create $db plf_test_cells [$db getTech]]
    set master [odb::dbMaster_create $lib INVx1_OTHER_KIT]
    $master setType CORE
    $master setWidth 216
    $master setHeight 270
    $master setFrozen
    odb::dbInst_create $block $master plf_test_foreign
    puts "Added one cell of INVx1_OTHER_KIT"
  }
  default {
    puts "Unknown edit $edit"
    exit 1
  }
}

write_db $::env(PLF_TEST_OUT)
