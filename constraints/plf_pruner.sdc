# plf_pruner constraints

# Pick the mode: func, shift, or flow. The flow mode is func with scan_en and
# scan_mode left free, so that placement and repair also see the shift paths.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PLF_SDC_MODE)]} {
  set mode $::env(PLF_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "plf_pruner.sdc: unknown mode $mode"
}

# Set the period in ps, 961.5 for the ECO revision
if {[info exists ::env(PLF_PERIOD)]} {
  set period $::env(PLF_PERIOD)
} else {
  set period 1000.0
}
if {$mode eq "shift"} {
  set period 10000.0
}

# Define the fabric clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan controls by case analysis
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# Derate for on-chip variation, twice as much on the macros, whose only view
# is typical
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_64x64}]

# Drive the inputs and load the outputs. The timing views are written without
# drivers, because the abstract would otherwise count the driver into every arc.
if {![info exists ::env(PLF_SDC_NO_DRIVERS)] || !$::env(PLF_SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set lookup_inputs [get_ports {lk*_req_valid lk*_req_group[*] lk*_req_open lk*_req_reduction[*] lk*_req_gen[*]
  red*_arr_valid red*_arr_reduction[*] red*_arr_peer[*] red*_arr_gen[*]}]
set lookup_outputs [get_ports {lk*_req_ready lk*_rsp_valid lk*_rsp_mask[*] lk*_rsp_count[*]
  red*_arr_ready red_cls_valid red_cls_reduction[*] red_cls_status red_cls_gen[*]}]
set channel_inputs [get_ports {rst_n upd_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set channel_outputs [get_ports {cfg_done cfg_rdata[*] irq scan_out[*]}]
set scan_controls [get_ports {scan_en scan_mode}]

if {$mode eq "shift"} {
  # Every port has 40% of the shift period outside
  set lookup_budget [expr {0.40 * $period}]
  set channel_budget [expr {0.40 * $period}]
} else {
  # South: the lookup clients' 40% at the top's south pins, plus the top's port
  # buffer (a BUFx2 driving about 3 fF takes 28 ps at the slow corner, 30 ps
  # derated) and the few microns of wire up to this edge.
  # North: registers of the top in the channel above the strip, whose
  # clock-to-output, up to 40 um of buffered wire and the 30 ps of skew allowed
  # between port registers take under 150 ps. 20% leaves room for the top's repair.
  set lookup_budget [expr {0.40 * $period + 30}]
  set channel_budget [expr {0.20 * $period}]
}

set_input_delay {*}$outside -max $lookup_budget $lookup_inputs
set_input_delay {*}$outside -min 0 $lookup_inputs
set_output_delay {*}$outside -max $lookup_budget $lookup_outputs
set_output_delay {*}$outside -min 0 $lookup_outputs

set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Budget the scan controls, constant in func and shift and timed in the flow
set_input_delay {*}$outside -max $channel_budget $scan_controls
set_input_delay {*}$outside -min 0 $scan_controls
