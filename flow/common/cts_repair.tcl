# Clock tree repair

# Hang the SRAM clock pins on the tree and order the scan chains by it
source $::env(PLF_COMMON)/cts_macro_clocks.tcl
source $::env(PLF_COMMON)/cts_scan_order.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
puts "Reading $::env(PLF_SDC) in mode $::env(PLF_SDC_MODE)"
read_sdc $::env(PLF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup with the flow's margin and hold at both corners
repair_timing_helper

# Legalize the repair and the macro clock buffers
detailed_placement
check_placement -verbose

# Report the tree and the slack left
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
foreach corner $::env(CORNERS) {
  puts [format "Corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
