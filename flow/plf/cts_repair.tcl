# plf clock tree repair

set block [ord::get_db_block]

# Feed the partitions' clock pins through a buffered trunk in the channel.
# The clock climbs from its pin to a root buffer in the channel, a branch
# buffer serves the slices on each side and the pruner in the middle, and
# each partition pin has a leaf buffer in the channel in front of it. Delay
# buffers in front of the leaves then bring each partition's flip-flops to
# the top's registers.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set channel_bottom 0
set channel_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    plf_pruner {
      set channel_bottom [expr {max($channel_bottom, [[$inst getBBox] yMax])}]
    }
    plf_slice {
      set channel_top [expr {min($channel_top, [[$inst getBBox] yMin])}]
    }
  }
}
set channel_y [expr {($channel_bottom + $channel_top) / 2}]

# Make a buffer at a place, driven by a net, and return its output net
proc plf_trunk_buffer {name input x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_out"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend ::plf_trunk $output
  return $output
}

# Sort the partition pins into the west and east slices and the pruner
set ::plf_trunk [list [$clock_port getNet]]
set branches [dict create west {} middle {} east {}]
foreach entry $::plf_macro_clock_pins {
  lassign $entry iterm net_name
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[[[$iterm getInst] getMaster] getName] eq "plf_pruner"} {
    dict lappend branches middle [list $iterm $x]
  } elseif {$x < $root_x} {
    dict lappend branches west [list $iterm $x]
  } else {
    dict lappend branches east [list $iterm $x]
  }
}

# Buffer the clock where it enters, so that the port's driver sees one short
# wire, and hand every load of the port to that buffer
set port_net [$clock_port getNet]
set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set entry_net [plf_trunk_buffer clock_entry $port_net $root_x [[$block getCoreArea] yMin]]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $entry_net
}

# Build the root, a branch buffer at the middle of each side's pins, and a
# leaf buffer at each pin
set root_net [plf_trunk_buffer clock_trunk_root $entry_net $root_x $channel_y]
dict for {side members} $branches {
  if {![llength $members]} {
    continue
  }
  set xs [lmap member $members {lindex $member 1}]
  set branch_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set branch_net [plf_trunk_buffer clock_trunk_$side $root_net $branch_x $channel_y]
  foreach member $members {
    lassign $member iterm x
    set name [[$iterm getInst] getName]
    set leaf_net [plf_trunk_buffer clock_trunk_$name $branch_net $x $channel_y]
    $iterm connect $leaf_net
    utl::info FLW 983 [format "%s/%s is fed from the %s branch at x = %.1f um." $name \
      [[$iterm getMTerm] getName] $side [expr {double($x) / $dbu}]]
  }
}
global_connect

# The long nets of the register tree: every net of the ungated tree below
# the port whose box spans more than 50 um and that is not the trunk
set pending [list [$clock_port getNet]]
set seen {}
set long_nets {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > 50 * $dbu && $net ni $::plf_trunk} {
    lappend long_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}

# Route the trunk at double width and double spacing on M6 and M7, where it
# runs, and at double spacing below. Every layer from M2 to M7 allows only
# rectangles, and a wire of double width on M4 or M5 joins the vias, the
# partitions' clock pins (M5) and the port (M7) in shapes that are not
# rectangles, which the router cannot mend (run plf-route-3). The port's own
# net, from its pin to the entry buffer beside it, keeps the default rule
# for the same reason. The register tree's long nets get double spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M4:M7 *2}
create_ndr -name clock_spaced -spacing {M4:M7 *2}
set trunk_count 0
foreach net $::plf_trunk {
  if {$net eq $port_net} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_count
}
foreach net $long_nets {
  assign_ndr -ndr clock_spaced -net [$net getName]
}
utl::info FLW 981 "Trunk of clk: $trunk_count nets on the double-width rule, [llength $long_nets] long nets of the register tree on the double-spacing rule."

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
puts "Reading $::env(PLF_SDC) in mode $::env(PLF_SDC_MODE)"
read_sdc $::env(PLF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance each partition's flip-flops against the top's registers, because
# the port budgets count from the mean arrival at the top's registers, and
# that mean moved by 130 ps between two trials. Delay buffers go in front of
# a partition's leaf buffer until the arrival at its clock pin, plus the
# middle of the insertion delay in its slow view, comes within 12 ps of the
# mean at the slow corner.
source [file join [file dirname [info script]] clock_report.tcl]
set top_mean $mean_late
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
foreach entry $::plf_macro_clock_pins {
  set inst [[lindex $entry 0] getInst]
  set name [$inst getName]
  set view [[$inst getMaster] getName]
  set view_middle [expr {([plf_view_insertion $::env(SLOW_LIB_FILES) $view min]
    + [plf_view_insertion $::env(SLOW_LIB_FILES) $view max]) / 2.0}]
  set leaf [$block findInst clock_trunk_$name]
  set added 0
  while {$added < 16} {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    if {$arrival + $view_middle >= $top_mean - 12.0} {
      break
    }
    set input [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $master clock_trunk_${name}_delay_$added]
    set output [odb::dbNet_create $block clock_trunk_${name}_delay_$added]
    $output setSigType CLOCK
    [$leaf findITerm A] disconnect
    [$leaf findITerm A] connect $output
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$leaf getLocation]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr added
  }
  utl::info FLW 986 [format "%s: %d delay buffers, clock pin at %.1f ps, flip-flops at about %.1f ps against the top's %.1f ps." \
    $name $added $arrival [expr {$arrival + $view_middle}] $top_mean]
}
global_connect
estimate_parasitics -placement

# Repair setup with the flow's margin and hold at both corners
repair_timing_helper

# Repair hold again in a pass of its own where the joint pass left misses.
# In a trial the joint pass gave up on the AHB inputs at -92 ps (661
# endpoints), and a hold pass alone closed them with 151 buffers.
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Legalize the trunk and the repair buffers
detailed_placement
check_placement -verbose

# Report the tree and the slack left
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
foreach corner $::env(CORNERS) {
  puts [format "Corner %s: worst setup %.1f ps, setup TNS %.1f ps, worst hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
source [file join [file dirname [info script]] clock_report.tcl]
