# Final timing and IR drop

# Read the extracted parasitics into each corner. The stock report reads them
# once, which leaves the fast corner's hold a few picoseconds off.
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
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/6_worst_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Estimate the static drop with each SRAM at its estimated power. The cells
# take the timer's default activity.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PLF_MACRO_POWER)
  }
}
set slow_corner [lindex $::env(CORNERS) 0]
set_pdnsim_net_voltage -net VDD -voltage $::env(PLF_SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner $slow_corner \
    -error_file $::env(REPORTS_DIR)/6_ir_$net.rpt \
    -voltage_file $::env(REPORTS_DIR)/6_ir_$net.csv
}
