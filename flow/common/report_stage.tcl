# Stage report

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLF_REPORT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage [file rootname [file tail $::env(PLF_REPORT_ODB)]]
set mode $::env(SIGNOFF_MODE)
puts "Report of $stage in mode $mode"

# Count cells by kind and area
set counts [dict create flops 0 clock_gates 0 buffers 0 logic 0 physical 0 macros 0]
set vt_counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
    dict incr vt_counts $vt
  }
  if {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
    dict incr counts flops
  } elseif {[string match ICG* $name]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  } else {
    dict incr counts logic
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells [expr {[dict get $counts flops] + [dict get $counts clock_gates] + [dict get $counts buffers] + [dict get $counts logic]}]

puts [format "Core %.1f x %.1f um, %.0f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "Cells %d: flops %d, clock gates %d, buffers and inverters %d, other logic %d" \
  $cells [dict get $counts flops] [dict get $counts clock_gates] [dict get $counts buffers] [dict get $counts logic]]
puts [format "Taps and fill %d, macros %d" [dict get $counts physical] [dict get $counts macros]]
puts [format "Cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "Threshold voltage: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
  [expr {100.0 * [dict get $vt_counts L] / $cells}] [expr {100.0 * [dict get $vt_counts R] / $cells}] \
  [expr {100.0 * [dict get $vt_counts SL] / $cells}]]

# Time the stage with the constraints as signoff reads them. From the clock
# tree on, the parasitics come first, because the port budgets count from the
# clock arrival that they give. A routed stage is read with its extraction.
set tree_built [regexp {^[456]_} $stage]
set spef [file rootname $::env(PLF_REPORT_ODB)].spef
source $::env(PLF_COMMON)/layer_rc.tcl
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif {[$block getInsts] ne "" && [lindex [[lindex [$block getInsts] 0] getLocation] 0] != 0} {
  estimate_parasitics -placement
}
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
foreach corner $::env(CORNERS) {
  puts [format "Corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
if {$tree_built} {
  report_clock_skew -setup
  report_clock_latency
}

# List the worst setup paths with their depth
puts "Worst setup paths (slack ps, logic levels, start, end):"
foreach path_end [find_timing_paths -path_delay max -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path_end startpoint]
  set levels 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$pin ne $start && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  puts [format "  %8.1f %3d  %s -> %s" [get_property $path_end slack] $levels \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# Save a picture of the layout
if {$mode eq "func"} {
  set image [file join [file dirname $::env(PLF_REPORT_ODB)] $stage.png]
  if {[catch {save_image -resolution 0.1 -display_option {Nets/Power false} \
      -display_option {Nets/Ground false} $image} message]} {
    puts "No picture: $message"
  } else {
    puts "Picture in $image"
  }
}
