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

# Route the trunk wide and at double spacing on M6 and M7, where it runs,
# and at double spacing below. The width is three times the minimum, not
# twice: the rule deck forbids M6 and M7 wires whose width is an even
# multiple of the minimum (M6.W.3, M7.W.3), and the double-width trunk broke
# it where it jogged on M6 (run plf-route-4). Every layer from M2 to M7
# allows only rectangles, and a wide wire on M4 or M5 joins the vias, the
# partitions' clock pins (M5) and the port (M7) in shapes that are not
# rectangles, which the router cannot mend (run plf-route-3). The port's own
# net, from its pin to the entry buffer beside it, keeps the default rule
# for the same reason. The register tree's long nets get double spacing.
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M4:M7 *2}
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
utl::info FLW 981 "Trunk of clk: $trunk_count nets on the triple-width rule, [llength $long_nets] long nets of the register tree on the double-spacing rule."

# Clock the scan lockup latches at the partitions from a lockup leaf of the
# partition: PLF_LOCKUP_DELAY buffers behind the partition's trunk leaf,
# beside it. A latch that feeds a partition's scan input takes that
# partition's lockup leaf; one that a partition's scan output feeds and that
# feeds the top takes the source partition's. Each moves beside its leaf:
# cts_prepare.tcl moves a latch next to the scan input it feeds only where
# the latch drives the pin directly, and scan_lockup_7_7, which drives the
# pruner's scan input through a buffer, stayed where it was and was clocked
# from the pruner's leaf across the channel (373.8 ps of clock slew, run
# plf-route-6). Left to the tree builder, the
# latches hung on leaves of the top's register tree or its gated clocks up to
# 150 um away, whose far ends broke the clock slew limit (run plf-route-4),
# and one such leaf opened its latch at 662 ps, so late that the half-cycle
# path into u_slice3's scan input missed setup by 17.1 ps in flat timing
# (run trial-0.9615-3). On the trunk leaf itself (about 260 ps at the slow
# corner) a latch opens before the data from a partition's scan output
# arrives (500 ps after the partition's clock pin in its view, and 58 ps of
# wire to the next partition), and passes it on by borrowing time, which
# the repair with its setup margin chases; with three delay buffers it
# still borrowed 3 ps (trials). With five, at
# about 400 ps, the data waits at the latch before it opens, the half-cycle
# path into the next element keeps about 300 ps in hand, and the latch
# still opens after the partition's and the top's registers have captured
# (hold).
proc plf_pin_position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The partition that drives a net, or that a net drives, through buffers
proc plf_net_partition {net direction} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {$direction eq "driver" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [$inst findITerm [expr {$direction eq "driver" ? "A" : "Y"}]]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}
proc plf_lockup_leaf {partition} {
  set block [ord::get_db_block]
  set name clock_lockup_[$partition getName]
  set buffer [$block findInst ${name}_[expr {$::env(PLF_LOCKUP_DELAY) - 1}]]
  if {$buffer ne "NULL"} {
    return [[$buffer findITerm Y] getNet]
  }
  set leaf [$block findInst clock_trunk_[$partition getName]]
  if {$leaf eq "NULL"} {
    utl::error FLW 907 "No trunk leaf for [$partition getName]."
  }
  set net [[$leaf findITerm Y] getNet]
  lassign [$leaf getLocation] x y
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
  for {set index 0} {$index < $::env(PLF_LOCKUP_DELAY)} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    set output [odb::dbNet_create $block ${name}_${index}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {$x + ($index + 1) * [$master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    lappend ::plf_lockup_nets $output
    set net $output
  }
  return $net
}
set ::plf_lockup_nets {}
set rehung 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set partition [plf_net_partition [[$inst findITerm Q] getNet] load]
  if {$partition eq ""} {
    set partition [plf_net_partition [[$inst findITerm D] getNet] driver]
  }
  if {$partition eq ""} {
    continue
  }
  set leaf_net [plf_lockup_leaf $partition]
  set clock_iterm [$inst findITerm CLK]
  set old_net [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $leaf_net
  set leaf [$block findInst clock_trunk_[$partition getName]]
  lassign [$leaf getLocation] leaf_x leaf_y
  $inst setLocation $leaf_x [expr {$leaf_y + [[$leaf getMaster] getHeight]}]
  $inst setPlacementStatus PLACED
  utl::info FLW 908 [format "%s takes its clock from the lockup leaf %s of %s and moves beside it, in place of %s." \
    [$inst getName] [$leaf_net getName] [$partition getName] [$old_net getName]]
  incr rehung
}
utl::info FLW 909 "$rehung lockup latches on the lockup leaves of the partitions."

# Put a repeater halfway along each clock leaf that reaches a register more
# than PLF_LEAF_REACH um from its driver. Besides the lockup latches, leaves
# of the register tree ran along the channel's register bands: one leaf
# buffer at x = 386 um clocked registers from x = 355 to 488 um, and its far
# end was at 89.4 ps against the 60 ps slew limit (u_spine.upd_epoch[15],
# run plf-route-5). The trunk is left as it is.
set ::plf_leaf_skip_nets [concat $::plf_trunk $::plf_lockup_nets]
source $::env(PLF_COMMON)/clock_leaf_centre.tcl
source $::env(PLF_COMMON)/clock_leaf_repeaters.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
puts "Reading $::env(PLF_SDC) in mode $::env(PLF_SDC_MODE)"
read_sdc $::env(PLF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the top's register tree until the mean of the top's registers comes
# within 12 ps of the latest partition's flip-flops. The trunk reaches the
# slices' clock pins at about 260 ps at the slow corner and their own trees
# take about 256 ps more, so with the register tree fed straight from the
# entry buffer the slices' flip-flops were clocked 35 to 45 ps after the
# top's registers (run plf-eco-2, make clock-report), and the delay buffers
# below, which only hold back an early partition, could not mend it. Delay
# buffers between the entry buffer and the register tree move every
# register of the top by the same time; the balance below then pads the
# pruner, and the port registers' leaves follow the mean.
source [file join [file dirname [info script]] clock_report.tcl]
proc plf_latest_partition {} {
  set latest 0.0
  foreach entry $::plf_macro_clock_pins {
    set inst [[lindex $entry 0] getInst]
    set view [[$inst getMaster] getName]
    set middle [expr {([plf_view_insertion $::env(SLOW_LIB_FILES) $view min]
      + [plf_view_insertion $::env(SLOW_LIB_FILES) $view max]) / 2.0}]
    set latest [expr {max($latest, [get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $middle)}]
  }
  return $latest
}
set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set tree_delay 0
while {$tree_delay < 8} {
  set latest [plf_latest_partition]
  if {$mean_late >= $latest - 12.0} {
    break
  }
  # The entry buffer's loads but the trunk's root: the register tree
  set tree_loads {}
  foreach iterm [$entry_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root"} {
      lappend tree_loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master clock_trunk_tree_delay_$tree_delay]
  set output [odb::dbNet_create $block clock_trunk_tree_delay_${tree_delay}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $entry_net
  [$buffer findITerm Y] connect $output
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $output
  }
  lassign [[$block findInst clock_entry] getLocation] x y
  $buffer setLocation [expr {$x + ($tree_delay + 1) * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  # The register tree's feed took the entry net's rule, with the trunk's
  lappend ::plf_trunk $output
  assign_ndr -ndr clock_trunk -net [$output getName]
  estimate_parasitics -placement
  incr tree_delay
  source [file join [file dirname [info script]] clock_report.tcl]
}
utl::info FLW 973 [format "Register tree behind %d delay buffers: the top's registers at %.1f ps, the latest partition's flip-flops at about %.1f ps." \
  $tree_delay $mean_late [plf_latest_partition]]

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
    set output [odb::dbNet_create $block clock_trunk_${name}_delay_${added}_out]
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

# Give the top's outlying port registers leaves of their own. The registers behind
# the heartbeat and other ports stand in the channel all along the top,
# while the register tree comes from the top region in the west, so the
# east ones were clocked up to 90 ps after the mean (run plf-route-4) and,
# in a trial, the west ones 45 ps before it, where sign-off allows 30 ps.
# Every port register whose clock comes through buffers alone (never one
# behind a clock gate) and arrives more than PLF_PORT_SKEW_TARGET ps from
# the mean of all the top's registers at the slow corner moves to a leaf buffer of its
# own, one for each block of the top and square of the floorplan, fed from
# a net of the register tree nearby that is early enough, and delay buffers
# in front of it bring it to the mean. Fed from the trunk instead, they
# needed 12 to 16 delay buffers each, and their load moved the partitions'
# clock pins by up to 38 ps (trial).
proc plf_ungated {net root_nets} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net in $root_nets} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}
# The port registers (cts_port_registers.tcl)
source [file join [file dirname [info script]] cts_port_registers.tcl]
set port_instances [plf_port_registers $block]
# Their mean late arrival, which the port skew counts from
set port_clocks {}
dict for {inst_name inst} $port_instances {
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
    continue
  }
  set arrival [get_property [get_pins $inst_name/CLK] arrival_max_rise]
  if {$arrival ne "" && $arrival < 1e9} {
    lappend port_clocks [list $inst_name $clock_iterm $arrival]
  }
}
if {![llength $port_clocks]} {
  utl::error FLW 979 "No clocked port register found."
}
set port_mean [expr {[::tcl::mathop::+ {*}[lmap entry $port_clocks {lindex $entry 2}]] / double([llength $port_clocks])}]
utl::info FLW 978 [format "%d port registers, clocked at %.1f ps on the mean at the slow corner." [llength $port_clocks] $port_mean]
# Sign-off's port skew counts from the mean of all the top's registers, not
# of the port registers alone: in run plf-route-9 the port registers' mean lay
# 17.5 ps after it, and the final ECO's port skew round had to move them
# back. They are balanced against the mean of all the top's registers
# (top_mean, above).
set port_reference $top_mean
utl::info FLW 975 [format "Port registers balanced against the mean of all the top's registers, %.1f ps." $port_reference]
set root_nets [list [$clock_port getNet] $entry_net]
set groups [dict create]
foreach entry $port_clocks {
  lassign $entry inst_name clock_iterm arrival
  if {abs($arrival - $port_reference) <= $::env(PLF_PORT_SKEW_TARGET)} {
    continue
  }
  if {![plf_ungated [$clock_iterm getNet] $root_nets]} {
    utl::warn FLW 990 [format "%s is clocked %+.1f ps from the mean behind a clock gate, and stays." $inst_name [expr {$arrival - $port_reference}]]
    continue
  }
  dict lappend groups [lindex [split $inst_name .] 0] $clock_iterm
}

# Tap points: every net of the ungated register tree that a buffer drives,
# with the late arrival at that buffer's output
set taps {}
set pending [list [$clock_port getNet]]
set seen [dict create]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lappend pending $output
    # Not the trunk, its delay buffers, the lockup leaves or the repeaters
    # made here
    if {[regexp {^clock_(trunk|port_leaf|leaf_repeater|lockup)_} [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
      lappend taps [list $output {*}[plf_pin_position [$inst findITerm Y]] $arrival]
    }
  }
}
utl::info FLW 977 "[llength $taps] nets of the register tree to tap."

# Split each block's registers into squares of PLF_PORT_LEAF_SPAN um, so
# that no new leaf is long
set span [expr {$::env(PLF_PORT_LEAF_SPAN) * $dbu}]
set clusters [dict create]
dict for {group iterms} $groups {
  foreach iterm $iterms {
    lassign [plf_pin_position $iterm] x y
    dict lappend clusters [format "%s_%d_%d" $group [expr {$x / $span}] [expr {$y / $span}]] $iterm
  }
}

# Halve a square across its longer side while it holds more than
# PLF_PORT_LEAF_LOADS registers. One BUFx12 leaf over 44 AHB port registers
# gave them 73.6 ps of clock slew at the slow corner on global-route
# parasitics (trial on the RTL of commit c7bbd24).
set load_limit $::env(PLF_PORT_LEAF_LOADS)
set pending {}
dict for {cluster iterms} $clusters {
  lappend pending [list $cluster $iterms]
}
set clusters [dict create]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry cluster iterms
  if {[llength $iterms] <= $load_limit} {
    dict set clusters $cluster $iterms
    continue
  }
  set points [lmap iterm $iterms {concat [list $iterm] [plf_pin_position $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  lappend pending [list ${cluster}_0 [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]] \
    [list ${cluster}_1 [lmap point [lrange $points $half end] {lindex $point 0}]]
}

# Give each cluster a leaf buffer at its centre, fed from the nearest tap
# that leaves room for the leaf, and delay buffers in front of the leaf up
# to the mean. A tap that is earlier costs as much as half a micron for
# each picosecond, since every 15 ps or so takes a delay buffer.
set delay_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set leaf_allowance 25.0
set moved_registers 0
dict for {cluster iterms} $clusters {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [plf_pin_position $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]
  # Take an earlier tap and try again while the leaf comes out later than
  # the target. The leaf's own wire and load cost more than the allowance
  # where the nearest early tap is far: the AHB registers at the west edge
  # hung on a leaf 59 ps after the mean (trial on commit c7bbd24).
  set old_nets [lmap iterm $iterms {$iterm getNet}]
  set allowance $leaf_allowance
  set leaf_name clock_port_leaf_[string map {[ _ ] _ . _} $cluster]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set tap_net ""
    set best 0
    foreach tap $taps {
      lassign $tap net tap_x tap_y tap_arrival
      set gap [expr {$port_reference - $allowance - $tap_arrival}]
      if {$gap < 0} {
        continue
      }
      set cost [expr {double(abs($tap_x - $x) + abs($tap_y - $y)) / $dbu + 0.5 * $gap}]
      if {$tap_net eq "" || $cost < $best} {
        set tap_net $net
        set best $cost
      }
    }
    if {$tap_net eq ""} {
      break
    }
    set leaf_net [plf_trunk_buffer $leaf_name $tap_net $x $y]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    estimate_parasitics -placement
    set arrival [tcl::mathfunc::max {*}[lmap iterm $iterms {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]]
    if {$arrival <= $port_reference + $::env(PLF_PORT_SKEW_TARGET) || $attempt == 3} {
      break
    }
    utl::info FLW 925 [format "%s: the leaf from %s comes out at %.1f ps against the mean %.1f ps; an earlier tap is tried." \
      $cluster [$tap_net getName] $arrival $port_reference]
    foreach iterm $iterms old_net $old_nets {
      $iterm disconnect
      $iterm connect $old_net
    }
    set ::plf_trunk [lrange $::plf_trunk 0 end-1]
    odb::dbInst_destroy [$block findInst $leaf_name]
    odb::dbNet_destroy $leaf_net
    set tap_net ""
    set allowance [expr {$allowance + $arrival - $port_reference}]
  }
  if {$tap_net eq ""} {
    utl::warn FLW 976 "No tap of the register tree is early enough for $cluster; its registers stay."
    continue
  }
  incr moved_registers [llength $iterms]
  set leaf [$block findInst $leaf_name]
  set added 0
  while {1} {
    set arrival [tcl::mathfunc::max {*}[lmap iterm $iterms {
      get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise}]]
    if {$arrival >= $port_reference - 8.0 || $added >= 12} {
      break
    }
    set input [[$leaf findITerm A] getNet]
    set buffer [odb::dbInst_create $block $delay_master ${leaf_name}_delay_$added]
    set output [odb::dbNet_create $block ${leaf_name}_delay_${added}_out]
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
  utl::info FLW 984 [format "%s: %d port registers on %s from %s, %d delay buffers, latest at %.1f ps against the mean %.1f ps." \
    $cluster [llength $iterms] $leaf_name [$tap_net getName] $added $arrival $port_reference]
}
utl::info FLW 980 "$moved_registers port registers on leaves of their own."

# Remove the clock buffers that the moves above left without a load, such as
# a repeater whose registers all went to a port leaf, and the nets they
# drove, up the tree while a buffer's input net is left without a load too
set removed 0
set pending [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
while {[llength $pending]} {
  set pending [lassign $pending net]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq ""
      || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  utl::info FLW 910 "[$inst getName] drives no load and is removed with [$net getName]."
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend pending $input
  }
}
utl::info FLW 913 "$removed clock buffers without a load removed."
global_connect
estimate_parasitics -placement

# Read the constraints again, because the port budgets count from the
# register nearest the mean clock arrival, picked as the SDC is read, and
# the moves above changed the arrivals. The hold repair of run plf-route-5
# ran on the reading before the moves, and sign-off, which reads the SDC on
# the final tree, found hold misses of up to -26.7 ps at input ports.
puts "Reading $::env(PLF_SDC) in mode $::env(PLF_SDC_MODE) again"
read_sdc $::env(PLF_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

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
