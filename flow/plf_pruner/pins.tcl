# plf_pruner pins

source $::env(PLF_COMMON)/pin_rows.tcl

set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
set pitch $::env(PLF_SLICE_PITCH)
set slice_width [expr {$pitch - 6.0}]

# The strip ends under the east edge of slice 3, so its west edge lies this far
# east of slice 0's west edge
set offset [expr {3 * $pitch + $slice_width - $width}]

# Put each group's lookup and arrival ports on the south edge under its slice
for {set group 0} {$group < 4} {incr group} {
  set west [expr {max(0.0, $group * $pitch - $offset)}]
  set east [expr {min($width, $group * $pitch + $slice_width - $offset)}]
  place_pin_row south [list lk${group}_req_* lk${group}_rsp_* red${group}_arr_*] $west $east
}

# Put the reduction closes under the channel between slices 1 and 2
place_pin_row south {red_cls_*} [expr {$pitch + $slice_width - $offset}] [expr {2 * $pitch - $offset}]

# Put the channel's signals in the middle of the north edge, with the clock in
# their middle
place_pin_row north {upd_* rst_n scan_en scan_mode scan_in clk scan_out
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_done cfg_rdata irq} \
  [expr {0.35 * $width}] [expr {0.65 * $width}]
