# plf constraints

# Mode: func, shift, or flow. The flow mode is func with scan_en and scan_mode
# left free, so that placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(PLF_SDC_MODE)]} {
  set mode $::env(PLF_SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "plf.sdc: unknown mode $mode"
}

# Periods in ps, the fabric clock at 961.5 for the ECO revision
if {[info exists ::env(PERIOD)]} {
  set period $::env(PERIOD)
} else {
  set period 1000.0
}
set ref_period 10000.0
if {$mode eq "shift"} {
  set period 10000.0
}

# Fabric clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Reference clock
create_clock -name ref_clk -period $ref_period [get_ports ref_clk]
set_clock_uncertainty -setup 30 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Scan mode by case analysis
if {$mode eq "func"} {
  # Functional mode holds scan shift and the clock gates' test enable off
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
} elseif {$mode eq "shift"} {
  # Scan shift holds both on, so every chain shifts through open clock gates
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set reference_outside [at_mean_arrival ref_clk]

# Hold at the inputs. The budgets count from the register nearest the mean
# arrival when the SDC is read, which the flow reads on estimated wires and
# sign-off on the extracted ones, and flat timing adds a few picoseconds on
# the partitions' side. The flow mode has the inputs arrive 10 ps early, so
# that repair leaves that margin; the sign-off modes keep 0.
set input_hold [expr {$mode eq "flow" ? -10 : 0}]

set north_inputs [get_ports {pg?_req_valid pg?_req_hdr[*] pg?_rsp_ready}]
set north_outputs [get_ports {pg?_req_ready pg?_rsp_valid pg?_rsp_hdr[*]}]
set event_inputs [get_ports {link_up[*] hb?_valid hb?_peer[*]}]
set south_inputs [get_ports {xb?_req_ready xb?_rsp_valid xb?_rsp_hdr[*]
  lk?_req_valid lk?_req_group[*] lk?_req_open lk?_req_reduction[*] lk?_req_gen[*]
  red?_arr_valid red?_arr_reduction[*] red?_arr_peer[*] red?_arr_gen[*]}]
set south_outputs [get_ports {xb?_req_valid xb?_req_hdr[*] xb?_rsp_ready
  lk?_req_ready lk?_rsp_valid lk?_rsp_mask[*] lk?_rsp_count[*]
  red?_arr_ready red_cls_*}]
set management_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*]
  ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set management_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp mgmt_irq}]
set fabric_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set fabric_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set scan_controls [get_ports {scan_en scan_mode}]

if {$mode eq "shift"} {
  # Every port has 40% of the shift period outside
  set north_budget [expr {0.40 * $period}]
  set event_budget [expr {0.40 * $period}]
  set south_budget [expr {0.40 * $period}]
  set management_budget [expr {0.40 * $period}]
  set scan_budget [expr {0.40 * $period}]
  set reference_scan_budget [expr {0.40 * $ref_period}]
} else {
  set north_budget [expr {0.35 * $period}]
  set event_budget [expr {0.45 * $period}]
  set south_budget [expr {0.40 * $period}]
  set management_budget [expr {0.55 * $period}]
  set scan_budget [expr {0.35 * $period}]
  set reference_scan_budget [expr {0.35 * $ref_period}]
}

# North port groups
set_input_delay {*}$outside -max $north_budget $north_inputs
set_input_delay {*}$outside -min $input_hold $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# Link status and heartbeat events
set_input_delay {*}$outside -max $event_budget $event_inputs
set_input_delay {*}$outside -min $input_hold $event_inputs

# South crossbar, lookups and reductions
set_input_delay {*}$outside -max $south_budget $south_inputs
set_input_delay {*}$outside -min $input_hold $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# AHB-Lite and interrupt
set_input_delay {*}$outside -max $management_budget $management_inputs
set_input_delay {*}$outside -min $input_hold $management_inputs
set_output_delay {*}$outside -max $management_budget $management_outputs
set_output_delay {*}$outside -min 0 $management_outputs

# Fabric scan chains
set_input_delay {*}$outside -max $scan_budget $fabric_scan_inputs
set_input_delay {*}$outside -min $input_hold $fabric_scan_inputs
set_output_delay {*}$outside -max $scan_budget $fabric_scan_outputs
set_output_delay {*}$outside -min 0 $fabric_scan_outputs

# Reference scan chain
set_input_delay {*}$reference_outside -max $reference_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$reference_outside -min $input_hold [get_ports {scan_in[8]}]
set_output_delay {*}$reference_outside -max $reference_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reference_outside -min 0 [get_ports {scan_out[8]}]

# Scan controls are constant in func and shift, and need a budget only in the flow
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_budget $scan_controls
  set_input_delay {*}$outside -min $input_hold $scan_controls
}

# Resets. Each reset pin is asserted asynchronously and reaches only the two
# flops of its reset synchronizer.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]
# Replace the recovery check of each reset pin with a bound of one fabric period
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n ref_rst_n}]
# Drop the removal check, because the second flop resynchronizes the release
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# Tick crossing. The reference level (net tick_level) enters the fabric
# domain only through the first stage of the tick synchronizer.
if {$mode eq "flow"} {
  # The flow replaces that flop with a scan flop after reading this file, so
  # there the path is named by the clocks and the driver of the level.
  set tick_driver [get_pins -of_objects [get_nets tick_level] -filter "direction==output"]
  set tick_crossing [list -from [get_clocks ref_clk] -through $tick_driver -to [get_clocks clk]]
} else {
  set tick_crossing [list -from [get_clocks ref_clk] -to [get_pins {u_tick_sync.u_sync.meta*/D}]]
}
# Bound the crossing to one fabric period instead of timing unrelated clocks
set_max_delay -ignore_clock_latency $period {*}$tick_crossing
# Drop its hold check, which the two-flop synchronizer makes unnecessary
set_false_path -hold {*}$tick_crossing
