# plf_slice constraints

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
  error "plf_slice.sdc: unknown mode $mode"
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]

# Drive the inputs and load the outputs. The timing views are written without
# drivers, because the abstract would otherwise count the driver into every arc.
if {![info exists ::env(PLF_SDC_NO_DRIVERS)] || !$::env(PLF_SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count the port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Hold at the inputs. Timed flat with the top, hold into the north header's
# skid registers read 6 ps worse than in the slice's own run (-0.7 ps at the
# fast corner, run trial-0.9615-3), since the top's paths count from its own
# registers. The flow mode has the inputs arrive 8 ps early, so that repair
# leaves that margin; the sign-off modes keep 0.
set input_hold [expr {$mode eq "flow" ? -8 : 0}]

set north_inputs [get_ports {pg_req_valid pg_req_hdr[*] pg_rsp_ready}]
set north_outputs [get_ports {pg_req_ready pg_rsp_valid pg_rsp_hdr[*]}]
set south_inputs [get_ports {xb_req_ready xb_rsp_valid xb_rsp_hdr[*]}]
set south_outputs [get_ports {xb_req_valid xb_req_hdr[*] xb_rsp_ready}]
set channel_inputs [get_ports {rst_n upd_* cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] holdoff scan_in[*]}]
set channel_outputs [get_ports {cfg_done cfg_rdata[*] irq drain_peer[*] drain_busy scan_out[*]}]
set scan_controls [get_ports {scan_en scan_mode}]

if {$mode eq "shift"} {
  # Every port has 40% of the shift period outside
  set north_budget [expr {0.40 * $period}]
  set south_budget [expr {0.40 * $period}]
  set channel_budget [expr {0.40 * $period}]
} else {
  # North: the port group's 35% at the top's pins, plus the top's port buffer
  # (a BUFx2 driving about 3 fF takes 28 ps at the slow corner, 30 ps derated)
  # and the few microns of wire down to this edge.
  # South: the crossbar's 40% at the top's south pins, plus a BUFx2 driving
  # about 50 um of M7 across the channel and the pruner (8 fF, 45 ps derated).
  # Channel: registers of the top in the channel under the slice, whose
  # clock-to-output, up to 40 um of buffered wire and the 30 ps of skew allowed
  # between port registers take under 150 ps. 20% leaves room for the top's repair.
  set north_budget [expr {0.35 * $period + 30}]
  set south_budget [expr {0.40 * $period + 45}]
  set channel_budget [expr {0.20 * $period}]
}

set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min $input_hold $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min $input_hold $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min $input_hold $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# Budget the scan controls, constant in func and shift and timed in the flow
set_input_delay {*}$outside -max $channel_budget $scan_controls
set_input_delay {*}$outside -min $input_hold $scan_controls
