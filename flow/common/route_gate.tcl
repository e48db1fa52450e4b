# Check before detailed routing

# Report the slack on global-route parasitics at each corner
estimate_parasitics -global_routing
set failures {}
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "Corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    $setup [sta::total_negative_slack -max -corner $corner] $hold]
  if {$setup < -$::env(PLF_ROUTE_SETUP_ALLOWANCE)} {
    lappend failures [format "setup at %s is %.1f ps" $corner $setup]
  }
  if {$hold < -$::env(PLF_ROUTE_HOLD_ALLOWANCE)} {
    lappend failures [format "hold at %s is %.1f ps" $corner $hold]
  }
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Stop short of detailed routing while timing is clearly missed. The
# database is kept under another name, so that make starts again from global
# routing.
if {[llength $failures]} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 951 "Timing is not met closely enough to route: [join $failures {, }]."
}
