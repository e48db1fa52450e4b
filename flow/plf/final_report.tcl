# plf final timing and IR drop

# Read the extracted parasitics into each corner
set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Report slack, the tree and the worst paths at each corner
foreach corner $::env(CORNERS) {
  puts [format "Corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
source [file join [file dirname [info script]] clock_report.tcl]
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Give M8 and M9 the resistance of the extraction rules, which the platform
# leaves out, so that the drop analysis can run over the top's straps
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Estimate the static drop with each partition at its estimated power, fed
# from bumps on M9 at the pitch of the bump map
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "plf_slice"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PLF_SLICE_POWER)
  } elseif {$master eq "plf_pruner"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PLF_PRUNER_POWER)
  }
}
# The drop analysis takes the bump map in whole microns
set pitch [expr {round($::env(PLF_BUMP_PITCH))}]
set_pdnsim_source_settings -bump_dx $pitch -bump_dy $pitch \
  -bump_size [expr {round($::env(PLF_BUMP_SIZE))}] -bump_interval 2
set slow_corner [lindex $::env(CORNERS) 0]
set_pdnsim_net_voltage -net VDD -voltage $::env(PLF_SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $slow_corner -source_type BUMPS \
    -error_file $::env(REPORTS_DIR)/6_ir_$net.rpt \
    -voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
}
