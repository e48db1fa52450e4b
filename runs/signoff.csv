name,figure,value
plf-base,bench_cycles,10837
plf-base,bench_lookup_rate,4
plf-base,bench_request_rate,4
plf-base,cell_area_um2,3579.61
plf-base,core_area_um2,81083
plf-base,die_area_um2,81830.9
plf-base,excepted_endpoints,20
plf-base,exceptions,6
plf-base,hold_slack_ns,0.00348
plf-base,max_delays_ns,11
plf-base,period_ns,1
plf-base,power_mw,207.152
plf-base,setup_slack_ns,0.014573
plf-base,synth_cells,20171
plf-base,timed_endpoints,18048
plf-base,wire_length_um,337123
plf-stepping2,bench_cycles,10837
plf-stepping2,bench_lookup_rate,4
plf-stepping2,bench_request_rate,4
plf-stepping2,cell_area_um2,3579.61
plf-stepping2,core_area_um2,81083
plf-stepping2,die_area_um2,81830.9
plf-stepping2,eco_changed_pct,0.0144582
plf-stepping2,excepted_endpoints,20
plf-stepping2,exceptions,6
plf-stepping2,hold_slack_ns,0.00348
plf-stepping2,max_delays_ns,10.9615
plf-stepping2,period_ns,0.9615
plf-stepping2,power_mw,212.63
plf-stepping2,setup_slack_ns,0.00631
plf-stepping2,synth_cells,20171
plf-stepping2,timed_endpoints,18048
plf-stepping2,wire_length_um,337123
plf_pruner-base,bench_cycles,10837
plf_pruner-base,bench_lookup_rate,4
plf_pruner-base,bench_request_rate,4
plf_pruner-base,cell_area_um2,3863.04
plf_pruner-base,core_area_um2,22381.9
plf_pruner-base,die_area_um2,23956.9
plf_pruner-base,excepted_endpoints,0
plf_pruner-base,exceptions,2
plf_pruner-base,hold_slack_ns,0.012704
plf_pruner-base,period_ns,1
plf_pruner-base,power_mw,74.8182
plf_pruner-base,setup_slack_ns,0.044877
plf_pruner-base,synth_cells,21356
plf_pruner-base,timed_endpoints,20960
plf_pruner-base,wire_length_um,328318
plf_pruner-stepping2,bench_cycles,10837
plf_pruner-stepping2,bench_lookup_rate,4
plf_pruner-stepping2,bench_request_rate,4
plf_pruner-stepping2,cell_area_um2,3863.04
plf_pruner-stepping2,core_area_um2,22381.9
plf_pruner-stepping2,die_area_um2,23956.9
plf_pruner-stepping2,eco_changed_pct,0
plf_pruner-stepping2,excepted_endpoints,0
plf_pruner-stepping2,exceptions,2
plf_pruner-stepping2,hold_slack_ns,0.012704
plf_pruner-stepping2,period_ns,0.9615
plf_pruner-stepping2,power_mw,76.5366
plf_pruner-stepping2,setup_slack_ns,0.006377
plf_pruner-stepping2,synth_cells,21356
plf_pruner-stepping2,timed_endpoints,20960
plf_pruner-stepping2,wire_length_um,328318
plf_slice-base,bench_cycles,10837
plf_slice-base,bench_lookup_rate,4
plf_slice-base,bench_request_rate,4
plf_slice-base,cell_area_um2,3717.19
plf_slice-base,core_area_um2,9032.6
plf_slice-base,die_area_um2,9628.63
plf_slice-base,excepted_endpoints,0
plf_slice-base,exceptions,2
plf_slice-base,hold_slack_ns,0.010025
plf_slice-base,period_ns,1
plf_slice-base,power_mw,30.859
plf_slice-base,setup_slack_ns,0.017637
plf_slice-base,synth_cells,21952
plf_slice-base,timed_endpoints,20050
plf_slice-base,wire_length_um,179434
plf_slice-stepping2,bench_cycles,10837
plf_slice-stepping2,bench_lookup_rate,4
plf_slice-stepping2,bench_request_rate,4
plf_slice-stepping2,cell_area_um2,3717.19
plf_slice-stepping2,core_area_um2,9032.6
plf_slice-stepping2,die_area_um2,9628.63
plf_slice-stepping2,eco_changed_pct,0.020384
plf_slice-stepping2,excepted_endpoints,0
plf_slice-stepping2,exceptions,2
plf_slice-stepping2,hold_slack_ns,0.010025
plf_slice-stepping2,period_ns,0.9615
plf_slice-stepping2,power_mw,31.7062
plf_slice-stepping2,setup_slack_ns,0.007173
plf_slice-stepping2,synth_cells,21952
plf_slice-stepping2,timed_endpoints,20050
plf_slice-stepping2,wire_length_um,179434
