# Floorplan and scan check

# The level and database come from the arguments (set argv before sourcing)
# or from PLF_CHECK_LEVEL and PLF_CHECK_ODB.
set root [file dirname [file dirname [file normalize [info script]]]]
if {[info exists ::argv] && [llength $::argv] >= 2} {
  lassign $::argv level odb
} elseif {[info exists ::env(PLF_CHECK_LEVEL)] && [info exists ::env(PLF_CHECK_ODB)]} {
  set level $::env(PLF_CHECK_LEVEL)
  set odb $::env(PLF_CHECK_ODB)
} else {
  puts "FAIL  arguments: give the level and the database"
  exit 2
}

# The specification's targets for each level
set utilization_targets {plf_slice 54.0 plf_pruner 48.0}
set routing_layers {plf_slice M6 plf_pruner M6 plf M7}
set supply_layers {plf_slice M6 plf_pruner M6 plf M9}
set channel_limit 12.0
set pin_clearance 5.0
set pruner_height 31.0
if {![dict exists $routing_layers $level]} {
  puts "FAIL  arguments: unknown level $level"
  exit 2
}

set failures 0
set passes 0

# Print one verdict and count it
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passes
    puts "PASS  $name: $detail"
  } else {
    incr ::failures
    puts "FAIL  $name: $detail"
  }
}

# Read a flow setting from the environment that the flow exports, or from
# the level's configuration through make
proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {![info exists ::settings_read]} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set ::settings_read [exec make --no-print-directory -s -C $flow_home \
      DESIGN_CONFIG=$::root/flow/$::level/config.mk WORK_HOME=$::root/build/$::level \
      print-MAX_ROUTING_LAYER print-MACRO_ROWS_HALO_X print-MACRO_ROWS_HALO_Y \
      print-PLF_UTILIZATION 2>@1]
  }
  foreach line [split $::settings_read "\n"] {
    if {[regexp "^$name: *(.*)\$" $line -> value]} {
      return [string trim $value]
    }
  }
  return ""
}

# Follow a net back through buffers to the port or the cell pin that drives it
proc net_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Read the database
puts "Checking $level in $odb"
if {[catch {read_db $odb} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  database: $odb holds no design"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# Sort the instances into macros, standard cells and physical cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Find whether any signal net is routed
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts [format "Core %.2f x %.2f um, %d standard cells, %d macros, %s" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] [llength $cells] [llength $macros] \
  [expr {$routed ? "routed" : "not routed"}]]

# Utilization: standard cells without taps, fill and decap, plus macros,
# over the core. Before routing the clock tree, repair and hold buffers are
# still to come, so a placed database must lie between 10 points under the
# target and 2 over it. A routed one must lie within 2 points of it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[dict exists $utilization_targets $level]} {
  set target [dict get $utilization_targets $level]
  set flow_target [setting PLF_UTILIZATION]
  if {$flow_target eq ""} {
    verdict utilization_target 0 "the flow settings give no PLF_UTILIZATION, the specification's target is $target%"
  } else {
    verdict utilization_target [expr {abs($flow_target - $target) < 0.01}] \
      "flow settings $flow_target%, the specification's $target%"
  }
  if {$routed} {
    set low [expr {$target - 2.0}]
    set high [expr {$target + 2.0}]
    set compared "routed database"
  } else {
    set low [expr {$target - 10.0}]
    set high [expr {$target + 2.0}]
    set compared "placed database before the clock tree and repair"
  }
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% on the %s, band %.1f%% to %.1f%%" $utilization $compared $low $high]
} else {
  set free_area [expr {$core_area - $macro_area}]
  puts [format "INFO  utilization: %.1f%% of the core, standard cells %.1f%% of the core outside the partitions (no target)" \
    $utilization [expr {100.0 * $cell_area / $free_area}]]
}

# Macro placement: fixed, on the grid, inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  verdict macro_placed/$name [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && $inside
    && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] \
    "[$inst getPlacementStatus] at ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}]), [expr {$inside ? "inside" : "outside"}] the core"
}

# Keep-outs: no standard cell within the row halo of a macro
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
if {$halo_x eq "" || $halo_y eq ""} {
  verdict keep_out 0 "the flow settings give no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y"
} elseif {[llength $macros]} {
  set intruders 0
  set example ""
  foreach inst $macros {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo_x * $dbu}]
    set right [expr {[$box xMax] + $halo_x * $dbu}]
    set bottom [expr {[$box yMin] - $halo_y * $dbu}]
    set top [expr {[$box yMax] + $halo_y * $dbu}]
    foreach cell $cells {
      if {![$cell isPlaced]} {
        continue
      }
      set cbox [$cell getBBox]
      if {[$cbox xMin] < $right && [$cbox xMax] > $left && [$cbox yMin] < $top && [$cbox yMax] > $bottom} {
        incr intruders
        set example "[$cell getName] by [$inst getName]"
      }
    }
  }
  verdict keep_out [expr {$intruders == 0}] \
    "$intruders standard cells within $halo_x x $halo_y um of a macro[expr {$intruders ? ", such as $example" : ""}]"
}

# SRAM macros of a partition: upright in R0 or MY, flush with the core's
# north or south edge, and each pin edge facing standard cells, never another
# macro or the core's edge
if {$level ne "plf"} {
  set clearance [expr {$pin_clearance * $dbu}]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    verdict orientation/$name [expr {[$inst getOrient] in {R0 MY} && [$box getDY] > [$box getDX]}] \
      "[$inst getOrient], [expr {[$box getDX] / $dbu}] x [expr {[$box getDY] / $dbu}] um"
    verdict flush/$name [expr {[$box yMax] == [$core yMax] || [$box yMin] == [$core yMin]}] \
      "top at [expr {[$box yMax] / $dbu}], bottom at [expr {[$box yMin] / $dbu}] um"

    set edges {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      set distances [list \
        west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
        south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
      set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
      if {$nearest ni $edges} {
        lappend edges $nearest
      }
    }
    foreach edge $edges {
      switch $edge {
        west { set front [list [expr {[$box xMin] - $clearance}] [$box yMin] [$box xMin] [$box yMax]] }
        east { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]] }
        south { set front [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]] }
        north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]] }
      }
      lassign $front left bottom right top
      set blocked ""
      if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
        set blocked "the core's edge"
      }
      foreach other $macros {
        set obox [$other getBBox]
        if {$other ne $inst && [$obox xMin] < $right && [$obox xMax] > $left
            && [$obox yMin] < $top && [$obox yMax] > $bottom} {
          set blocked "macro [$other getName]"
        }
      }
      verdict pin_edge/$name/$edge [expr {$blocked eq ""}] \
        [expr {$blocked eq "" ? "faces $pin_clearance um of standard cells" : "faces $blocked within $pin_clearance um"}]
    }
  }
  if {$level eq "plf_pruner"} {
    verdict strip_height [expr {[$core dy] / $dbu >= $pruner_height}] \
      [format "core %.2f um tall, at least %.1f um" [expr {[$core dy] / $dbu}] $pruner_height]
  }
}

# Partitions at the top: four slices in one row in group order, all R0, the
# pruner under them against the east edge, and channels within the limit.
# A slice's group is the group of the port that its request valid joins.
if {$level eq "plf"} {
  set slices {}
  set pruner ""
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "plf_pruner"} {
      set pruner $inst
    } elseif {$master eq "plf_slice"} {
      set group ""
      set iterm [$inst findITerm pg_req_valid]
      if {$iterm ne "NULL"} {
        lassign [net_source [$iterm getNet]] kind port
        if {$kind eq "port"} {
          regexp {^pg([0-9])_req_valid$} $port -> group
        }
      }
      lappend slices [list $group $inst]
    }
  }
  verdict partitions [expr {[llength $slices] == 4 && $pruner ne ""}] \
    "[llength $slices] slices and [expr {$pruner eq "" ? 0 : 1}] pruner"
  foreach inst $macros {
    verdict orientation/[$inst getName] [expr {[$inst getOrient] eq "R0"}] [$inst getOrient]
  }

  set by_x [lsort -command {apply {{a b} {
    expr {[[[lindex $a 1] getBBox] xMin] - [[[lindex $b 1] getBBox] xMin]}
  }}} $slices]
  set order [lmap entry $by_x {lindex $entry 0}]
  verdict slice_order [expr {$order eq {0 1 2 3}}] "groups from west to east: $order"

  set row_bottoms [lsort -unique [lmap entry $slices {[[lindex $entry 1] getBBox] yMin}]]
  verdict slice_row [expr {[llength $row_bottoms] == 1}] "slice bottoms at [lmap y $row_bottoms {expr {$y / $dbu}}] um"

  set group_spans {}
  for {set index 0} {$index < [llength $by_x]} {incr index} {
    set box [[lindex $by_x $index 1] getBBox]
    if {$index > 0} {
      set previous [[lindex $by_x [expr {$index - 1}] 1] getBBox]
      set channel [expr {([$box xMin] - [$previous xMax]) / $dbu}]
      verdict channel/slices_[expr {$index - 1}]_[expr {$index}] \
        [expr {$channel > 0 && $channel <= $channel_limit}] [format "%.2f um, at most %.1f" $channel $channel_limit]
    }
    dict set group_spans [lindex $by_x $index 0] [list [$box xMin] [$box xMax]]
  }

  if {$pruner ne "" && [llength $slices]} {
    set pbox [$pruner getBBox]
    set row_bottom [lindex $row_bottoms 0]
    set channel [expr {($row_bottom - [$pbox yMax]) / $dbu}]
    verdict channel/spine [expr {$channel > 0 && $channel <= $channel_limit}] \
      [format "%.2f um between the slice row and the pruner, at most %.1f" $channel $channel_limit]
    set east_gap [expr {([$core xMax] - [$pbox xMax]) / $dbu}]
    verdict pruner_strip [expr {$east_gap < 2.0 && [$pbox xMin] > [$core xMin]}] \
      [format "from %.2f um to %.2f um, the core's east edge at %.2f um" \
        [expr {[$pbox xMin] / $dbu}] [expr {[$pbox xMax] / $dbu}] [expr {[$core xMax] / $dbu}]]
  }
}

# Pin sides by name pattern. At the top, a group's pins also lie over its
# own slice, give or take half a channel.
switch $level {
  plf {
    set sides {
      north {pg[0-3]_* link_up* hb[0-3]_*}
      south {xb[0-3]_* lk[0-3]_* red[0-3]_* red_cls_* clk}
      west {ahb_* mgmt_irq ref_clk ref_rst_n rst_n scan_*}
    }
  }
  plf_slice {
    set sides {north {pg_*} south {*}}
  }
  plf_pruner {
    set sides {south {lk[0-3]_* red[0-3]_* red_cls_*} north {*}}
  }
}
set wrong {}
set unplaced {}
set stray {}
set counts [dict create north 0 south 0 east 0 west 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box ""
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE" && [llength [$bpin getBoxes]]} {
      set box [$bpin getBBox]
    }
  }
  if {$box eq ""} {
    lappend unplaced $name
    continue
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  dict incr counts $side
  set expected ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$side ne $expected} {
    lappend wrong "$name ($side, not [expr {$expected eq "" ? "listed" : $expected}])"
    continue
  }
  if {$level eq "plf"} {
    set group ""
    if {![regexp {^(?:pg|hb|xb|lk|red)([0-3])_} $name -> group] && [regexp {^link_up\[([0-9]+)\]$} $name -> bit]} {
      set group [expr {$bit / 4}]
    }
    if {$group ne "" && [dict exists $group_spans $group]} {
      lassign [dict get $group_spans $group] low high
      set slack [expr {$channel_limit / 2 * $dbu}]
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$middle < $low - $slack || $middle > $high + $slack} {
        lappend stray "$name at [expr {$middle / $dbu}] um"
      }
    }
    if {$name eq "clk"} {
      set middle [expr {([$box xMin] + [$box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2}]
      if {abs($middle) > 0.05 * [$die dx]} {
        lappend stray "clk [expr {$middle / $dbu}] um from the middle of the south edge"
      }
    }
  }
}
verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
verdict pin_sides [expr {![llength $wrong]}] \
  "north [dict get $counts north], south [dict get $counts south], west [dict get $counts west], east [dict get $counts east]; [llength $wrong] on the wrong side [lrange $wrong 0 4]"
if {$level eq "plf"} {
  verdict pin_groups [expr {![llength $stray]}] "[llength $stray] pins away from their slice or the middle [lrange $stray 0 4]"
}

# Routing layers: the flow's top layer, the signal pins under it, the
# supply pins under the supply's top layer, and on a routed database every
# signal wire under the top layer
set max_layer [dict get $routing_layers $level]
set supply_layer [dict get $supply_layers $level]
set flow_layer [setting MAX_ROUTING_LAYER]
verdict routing_layer [expr {$flow_layer eq $max_layer}] \
  "flow settings [expr {$flow_layer eq "" ? "none" : $flow_layer}], the specification's $max_layer"
set top_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_layer] getRoutingLevel]
set high_pins 0
set high_supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      if {$supply && [$layer getRoutingLevel] > $supply_level} {
        incr high_supply_pins
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $max_layer"
verdict supply_pin_layers [expr {$high_supply_pins == 0}] "$high_supply_pins supply pin shapes above $supply_layer"
if {$routed} {
  set high_nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] ne "END_DECODE"} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_nets
        break
      }
    }
  }
  verdict wire_layers [expr {$high_nets == 0}] "$high_nets signal nets with wires above $max_layer"
} else {
  puts "INFO  wire_layers: not routed, only the pins and the setting are checked"
}

# Scan: every flop is a scan flop, except the flops of reset synchronizers
# (asynchronous reset from a reset port) and of two-flop synchronizers (a
# first stage fed from another clock domain, and the one flop it drives).
# A clock domain is the port that a clock pin reaches back through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      if {[$inst findITerm $pin] ne "NULL"} {
        set next [$inst findITerm $pin]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Registers that drive a net through any number of combinational cells,
# searched backwards from an input pin
proc source_registers {iterm} {
  set found {}
  set seen {}
  set pending [list [$iterm getNet]]
  while {[llength $pending] && [llength $seen] < 2000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend found [list register $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend pending [$input getNet]
      }
    }
  }
  return $found
}

set flops {}
foreach inst $cells {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set domains [dict create]
foreach flop $flops {
  dict set domains $flop [clock_port [$flop findITerm CLK]]
}

set reset_stages {}
set bad_resets {}
foreach flop $flops {
  set reset [$flop findITerm RESETN]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [[$reset getNet] getSigType] ne "SIGNAL"} {
    continue
  }
  lassign [net_source [$reset getNet]] kind port
  if {$kind eq "port" && [string match *rst_n $port]} {
    lappend reset_stages $flop
  } else {
    lappend bad_resets [$flop getName]
  }
}

set sync_stages {}
foreach flop $flops {
  set domain [dict get $domains $flop]
  set foreign 0
  foreach source [source_registers [$flop findITerm D]] {
    lassign $source kind object
    if {$kind eq "register" && [dict exists $domains $object] && [dict get $domains $object] ne $domain} {
      set foreign 1
    }
  }
  if {!$foreign} {
    continue
  }
  lappend sync_stages $flop
  set loads {}
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $flop || ![$load isInputSignal]} {
        continue
      }
      if {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    }
  }
  if {[llength $loads] == 1} {
    lappend sync_stages [lindex $loads 0]
  }
}
set sync_stages [lsort -unique $sync_stages]

set missing {}
set scanned_syncs {}
set scan_count 0
set stitched 0
foreach flop $flops {
  set scan [regexp {^SDF} [[$flop getMaster] getName]]
  set excluded [expr {$flop in $reset_stages || $flop in $sync_stages}]
  if {$scan} {
    incr scan_count
    lassign [net_source [[$flop findITerm SI] getNet]] kind source
    if {$kind eq "port" || ($kind eq "pin" && [$source getInst] ne $flop)} {
      incr stitched
    }
  }
  if {$excluded && $scan} {
    lappend scanned_syncs [$flop getName]
  } elseif {!$excluded && !$scan} {
    lappend missing "[$flop getName] ([[$flop getMaster] getName])"
  }
}
puts "INFO  scan: [llength $flops] flops, $scan_count scan flops, [llength $reset_stages] reset synchronizer flops, [llength $sync_stages] synchronizer flops, $stitched scan inputs fed from another flop or a port"
foreach flop [concat $reset_stages $sync_stages] {
  puts "INFO  synchronizer: [$flop getName] ([[$flop getMaster] getName]) on [dict get $domains $flop]"
}
verdict scan_swap [expr {![llength $missing]}] "[llength $missing] flops without scan [lrange $missing 0 4]"
verdict scan_synchronizers [expr {![llength $scanned_syncs]}] \
  "[llength $scanned_syncs] synchronizer flops swapped to scan flops [lrange $scanned_syncs 0 4]"
verdict asynchronous_resets [expr {![llength $bad_resets]}] \
  "[llength $bad_resets] flops with an asynchronous reset outside a reset synchronizer [lrange $bad_resets 0 4]"
set no_domain [lmap flop $flops {expr {[dict get $domains $flop] eq "" ? [$flop getName] : [continue]}}]
verdict clock_domains [expr {![llength $no_domain]}] "[llength $no_domain] flops whose clock reaches no port [lrange $no_domain 0 4]"

puts "Checked $level: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
exit 0
