# plf pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Take the free track of a vertical layer nearest to x on the north or
# south edge, with a free track on either side, and place the pin there
set ::plf_used_tracks {}
proc place_edge_pin {name edge x layer_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
  set used [expr {[dict exists $::plf_used_tracks $edge/$layer_name] ? [dict get $::plf_used_tracks $edge/$layer_name] : {}}]
  set wanted [expr {round(double($x - $offset) / $pitch)}]
  set last [expr {([$die xMax] - $offset) / $pitch - 1}]
  for {set step 0} {$step < 2 * $last} {incr step} {
    set track [expr {$wanted + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
    if {$track >= 1 && $track <= $last && ![dict exists $used [expr {$track - 1}]]
        && ![dict exists $used $track] && ![dict exists $used [expr {$track + 1}]]} {
      break
    }
  }
  dict set used $track 1
  dict set ::plf_used_tracks $edge/$layer_name $used
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  place_pin -pin_name $name -layer $layer_name \
    -location [list [expr {double($offset + $track * $pitch) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {double([$layer getWidth]) / $dbu}] [expr {4.0 * $pitch / $dbu}]] \
    -force_to_die_boundary
}

# Pins that only meet their partition pin across a partition are on M7, the
# one layer that the top may route over a partition: the crossbar ports,
# which cross the pruner, the link and heartbeat pins, which cross their
# slice, and the clock, which climbs over the pruner. The other north and
# south pins face their partition pin on M5, its own layer.
set crossing_layer M7
set facing_layer M5

# Count the tracks of the crossing layer under its supply straps as taken,
# with a track of spacing on either side
set layer [$tech findLayer $crossing_layer]
set pitch [$layer getPitch]
set offset [lindex [[$block findTrackGrid $layer] getGridX] 0]
set taken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer} {
        set first [expr {([$box xMin] - $offset) / $pitch - 1}]
        set last [expr {([$box xMax] - $offset) / $pitch + 2}]
        for {set track $first} {$track <= $last} {incr track} {
          dict set taken $track 1
        }
      }
    }
  }
}
foreach edge {north south} {
  dict set ::plf_used_tracks $edge/$crossing_layer $taken
}

# Sort the ports by edge. A north or south port that joins exactly one
# partition pin goes straight over or under that pin.
set aligned {}
set events {}
set west {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob -- $name {
    pg* - xb* - lk* - red* {
      set edge [expr {[string match pg* $name] ? "north" : "south"}]
      set targets {}
      if {[$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend targets $iterm
          }
        }
      }
      if {[llength $targets] != 1} {
        utl::error FLW 961 "Port $name joins [llength $targets] partition pins, not one."
      }
      set box [[lindex $targets 0] getBBox]
      set layer [expr {[string match xb* $name] ? $crossing_layer : $facing_layer}]
      lappend aligned [list $name $edge [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
    }
    link_up* - hb* {
      lappend events $name
    }
    clk {
    }
    default {
      lappend west $name
    }
  }
}

# Place the aligned pins from west to east
foreach entry [lsort -integer -index 2 $aligned] {
  place_edge_pin {*}$entry
}

# Link status and heartbeat pins of a group spread over the last 12 um of
# its slice, between the response pins
set slice_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "plf_slice"} {
    foreach bterm [[[$inst findITerm pg_req_valid] getNet] getBTerms] {
      regexp {^pg([0-9])_} [$bterm getName] -> group
    }
    dict set slice_box $group [$inst getBBox]
  }
}
for {set group 0} {$group < 4} {incr group} {
  set names {}
  for {set bit [expr {4 * $group}]} {$bit < 4 * $group + 4} {incr bit} {
    lappend names "link_up\[$bit\]"
  }
  lappend names hb${group}_valid {*}[lsort -dictionary [lsearch -all -inline -glob $events "hb${group}_peer*"]]
  set start [expr {[[dict get $slice_box $group] xMax] - round(12.0 * $dbu)}]
  set step [expr {round(12.0 * $dbu) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name north [expr {$start + $index * $step}] $crossing_layer
    incr index
  }
}

# Fabric clock at the middle of the south edge
place_edge_pin clk south [expr {([$die xMin] + [$die xMax]) / 2}] $crossing_layer

# Management, reference clock, resets and scan along the west edge of the
# top region, from the south, on M4
set horizontal [$tech findLayer M4]
set y_pitch [$horizontal getPitch]
set y_offset [lindex [[$block findTrackGrid $horizontal] getGridY] 0]
set order {}
foreach pattern {ahb_* mgmt_irq rst_n ref_rst_n ref_clk scan_en scan_mode scan_in* scan_out*} {
  lappend order {*}[lsort -dictionary [lsearch -all -inline -glob $west $pattern]]
}
if {[llength $order] != [llength $west]} {
  utl::error FLW 962 "West ports without a place: [lmap name $west {expr {$name in $order ? [continue] : $name}}]"
}
set bottom [expr {[[$block getCoreArea] yMin] + 4 * $y_pitch}]
set top [[dict get $slice_box 0] yMin]
set step [expr {($top - $bottom) / [llength $order]}]
if {$step < 2 * $y_pitch} {
  utl::error FLW 963 "[llength $order] west pins do not fit between [expr {double($bottom) / $dbu}] and [expr {double($top) / $dbu}] um."
}
set index 0
foreach name $order {
  set y [expr {$bottom + $index * $step}]
  set y [expr {$y_offset + ($y - $y_offset) / $y_pitch * $y_pitch}]
  place_pin -pin_name $name -layer [$horizontal getName] \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size [list [expr {4.0 * $y_pitch / $dbu}] [expr {double([$horizontal getWidth]) / $dbu}]] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 964 "Placed [llength $aligned] pins at partition pins, [llength $events] event pins, the clock and [llength $order] west pins."
