# Hand-off views of the top

source $::env(SCRIPTS_DIR)/util.tcl
set view $::env(PLF_VIEW)

# Check the final database and its parasitics
foreach name {6_final.odb 6_final.spef} {
  set path $::env(RESULTS_DIR)/$name
  if {![file readable $path]} {
    utl::error FLW 965 "Views of the top: missing input $path"
  }
}

# Write one mode's constraints as sign-off reads them. The port budgets are
# resolved to reference pins and numbers, so the file needs neither the
# flow's variables nor the budget helper that constraints/plf.sdc sources.
if {$view in {func shift}} {
  if {$::env(SIGNOFF_MODE) ne $view} {
    utl::error FLW 966 "The $view constraints need SIGNOFF_MODE = $view, not $::env(SIGNOFF_MODE)."
  }
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  puts "Reading $::env(PLF_SDC) in mode $view"
  read_sdc $::env(PLF_SDC)
  set constraints $::env(PLF_VIEWS_DIR)/$::env(DESIGN_NAME)_$view.sdc
  file mkdir $::env(PLF_VIEWS_DIR)
  write_sdc -no_timestamp $constraints
  puts "Wrote $constraints"
  exit
}

# Read the constraints without input drivers in the timing views. The top's
# constraints drive every input whatever PLF_SDC_NO_DRIVERS says, and the
# model would count the driver into every arc.
rename set_driving_cell plf_set_driving_cell
proc set_driving_cell {args} {}

# Write the LEF or one corner's Liberty as for the partitions
source $::env(PLF_COMMON)/views.tcl
