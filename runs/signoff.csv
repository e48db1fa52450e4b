name,figure,value
plf_pruner-base,bench_cycles,10837
plf_pruner-base,bench_lookup_rate,4
plf_pruner-base,bench_request_rate,4
plf_pruner-base,cell_area_um2,3600.65
plf_pruner-base,core_area_um2,22381.9
plf_pruner-base,die_area_um2,23956.9
plf_pruner-base,excepted_endpoints,0
plf_pruner-base,exceptions,2
plf_pruner-base,hold_slack_ns,0.00225
plf_pruner-base,period_ns,1
plf_pruner-base,power_mw,74.5037
plf_pruner-base,setup_slack_ns,0.052165
plf_pruner-base,synth_cells,21133
plf_pruner-base,timed_endpoints,20960
plf_pruner-base,wire_length_um,322566
