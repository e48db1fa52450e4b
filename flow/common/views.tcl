# Abstract views of a partition

source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set view $::env(PLF_VIEW)
file mkdir $::env(PLF_VIEWS_DIR)

# Write the LEF and a small picture from the database alone
if {$view eq "lef"} {
  read_db $::env(RESULTS_DIR)/6_final.odb
  write_abstract_lef -bloat_occupied_layers $::env(PLF_VIEWS_DIR)/$design.lef
  puts "Wrote $::env(PLF_VIEWS_DIR)/$design.lef"
  save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PLF_VIEWS_DIR)/$design.png
  exit
}

# Load only this corner's Liberty. With both corners loaded, the fast view
# gets the slow clock-to-output.
if {$::env(CORNERS) ne $view} {
  utl::error FLW 961 "The $view view needs CORNERS = $view, not $::env(CORNERS)."
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the constraints without input drivers, which the model would count into
# every arc, and with the tree propagated
if {![info exists ::env(PLF_SDC_NO_DRIVERS)] || !$::env(PLF_SDC_NO_DRIVERS)} {
  utl::error FLW 962 "The timing views need PLF_SDC_NO_DRIVERS = 1."
}
set ::clock_tree_built 1
puts "Reading $::env(PLF_SDC) in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(PLF_SDC)
set_propagated_clock [all_clocks]
foreach {check side} {max setup min hold} {
  puts [format "Worst %s %.1f ps" $side [sta::worst_slack -$check]]
}

# Write the timing model
set library $::env(PLF_VIEWS_DIR)/${design}_$view.lib
write_timing_model -scene $view -library_name ${design}_$view -cell_name $design $library
puts "Wrote $library"
