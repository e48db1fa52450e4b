# Macro turned on its side

# Turn the first macro found to R90 and write the copy
read_db $::env(PLF_TEST_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus $status
    puts "Turned [$inst getName] ([[$inst getMaster] getName]) to R90"
    break
  }
}
write_db $::env(PLF_TEST_OUT)
