# Layout picture for the documents

# Run by `make picture-LEVEL`, which sets PLF_PICTURE_ODB, PLF_PICTURE_PNG and
# PLF_PICTURE_WIDTH (pixels)
set odb $::env(PLF_PICTURE_ODB)
set png $::env(PLF_PICTURE_PNG)
set width $::env(PLF_PICTURE_WIDTH)
puts "Reading $odb"
read_db $odb

# Scale the die to the width asked for
set die [[ord::get_db_block] getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$die_width / $width}]

# Draw cells and macros without the supply straps
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $png
puts "Picture in $png, [format %.3f $resolution] um a pixel"
