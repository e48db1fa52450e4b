# plf_slice pins

source $::env(PLF_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]

# Put requests in and responses out on the north edge, under the port group's
# pins of the top
place_pin_row north {pg_req_valid pg_req_ready pg_req_hdr} 0 [expr {0.57 * $width}]
place_pin_row north {pg_rsp_valid pg_rsp_ready pg_rsp_hdr} [expr {0.57 * $width}] $width

# Put the crossbar ports at both ends of the south edge, and the channel's
# signals between them with the clock in their middle
place_pin_row south {xb_req_valid xb_req_ready xb_req_hdr} 0 [expr {0.40 * $width}]
place_pin_row south {upd_* holdoff rst_n scan_en scan_mode scan_in clk scan_out
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_done cfg_rdata drain_* irq} \
  [expr {0.40 * $width}] [expr {0.70 * $width}]
place_pin_row south {xb_rsp_valid xb_rsp_ready xb_rsp_hdr} [expr {0.70 * $width}] $width
