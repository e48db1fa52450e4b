# plf check before detailed routing

# Report the slack on global-route parasitics at each corner
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  puts [format "Flow mode, corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Judge setup with the scan controls held off, as in the functional mode.
# The flow mode leaves them free, so that repair sees the shift paths, and
# then times scan_en as a 1 GHz signal over the whole die and into the
# reference domain, paths that exist in neither mode. Hold is judged with
# them free, which covers the shift paths too.
set failures {}
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_controls

# Repair setup once more in that mode. The flow's repair spends itself on the
# scan_en paths, and left the half-cycle paths from the lockup latches into
# the partitions' scan inputs, which the functional mode still times, 34 ps
# short in a trial.
if {[sta::worst_slack -max] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  puts [format "Functional mode, corner %s: worst setup %.1f ps, setup TNS %.1f ps" $corner \
    $setup [sta::total_negative_slack -max -corner $corner]]
  if {$setup < -$::env(PLF_ROUTE_SETUP_ALLOWANCE)} {
    lappend failures [format "setup at %s is %.1f ps" $corner $setup]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
unset_case_analysis $scan_controls

# Repair hold once more on the new parasitics, down to no setup margin. The
# flow's repair ends above its hold margin, but it keeps 40 ps of setup
# margin, and the incremental route of its buffers' nets took two partition
# inputs (u_slice1/xb_rsp_hdr[39] and [68]) 1.2 and 0.7 ps below zero at
# the fast corner in a trial. The margin is PLF_ROUTE_HOLD_MARGIN, because
# detailed routing then took up to 11.7 ps more (run plf-eco-6: +4.8 ps at
# global route, -6.9 ps at sign-off on a direct scan wire).
set hold_margin $::env(PLF_ROUTE_HOLD_MARGIN)
if {[sta::worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
foreach corner $::env(CORNERS) {
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "Flow mode, corner %s: worst hold %.1f ps" $corner $hold]
  if {$hold < -$::env(PLF_ROUTE_HOLD_ALLOWANCE)} {
    lappend failures [format "hold at %s is %.1f ps" $corner $hold]
  }
}
report_checks -path_delay min -group_path_count 5 -format end

# Stop short of detailed routing while timing is clearly missed. The
# database is kept under another name, so that make starts again from global
# routing.
if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 984 "Timing is not met closely enough to route: [join $failures {, }]."
}
