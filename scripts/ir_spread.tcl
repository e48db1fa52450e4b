# Static drop of the top with each partition's current spread over its pins
#
# Sign-off's drop analysis puts a hardened partition's whole current on one
# node of each supply pin shape, and each of the partitions' pins is an M6
# strap across the whole partition. This check reads the top's routed
# layout with the partitions' abstracts cut into short pin shapes
# (scripts/ir_spread_lef.py), so that the same current enters along the
# straps, as the partition's cells draw it, and runs OpenROAD's static
# analysis (psm) on each supply net.
#
# Environment:
#   PLF_IR_DEF       the top's routed layout as DEF
#   PLF_IR_LEFS      technology, cell and partition LEF files, in that order
#   PLF_IR_POWER     instance powers: one 'instance watts' a line
#   PLF_IR_SOURCES   the sign-off bump map (its sources.VDD and sources.VSS)
#   PLF_IR_RES       sheet resistances: one 'layer ohms_per_square' a line,
#                    or 'layer ohms' for a cut layer
#   PLF_IR_SUPPLY    supply in volts
#   PLF_IR_LIMIT     limit in percent of the supply
#   PLF_IR_SIZE      side of each feed point's square in um
#   PLF_IR_OUT       folder for the voltage files
#
# Prints one line for each net, 'PASS  drop/NET ...' or 'FAIL  drop/NET ...',
# and exits with 1 on a failed net or on any input it can't read.

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

foreach name {PLF_IR_DEF PLF_IR_LEFS PLF_IR_POWER PLF_IR_SOURCES PLF_IR_RES
              PLF_IR_SUPPLY PLF_IR_LIMIT PLF_IR_SIZE PLF_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting: $name is not set"
  }
}
foreach file [concat $::env(PLF_IR_DEF) $::env(PLF_IR_LEFS) \
    $::env(PLF_IR_POWER) $::env(PLF_IR_SOURCES) $::env(PLF_IR_RES)] {
  if {![file readable $file]} {
    fail "file: $file can't be read"
  }
}
file mkdir $::env(PLF_IR_OUT)

# The layout
foreach lef $::env(PLF_IR_LEFS) {
  read_lef $lef
}
# No Liberty: with the cells' Liberty read, the analysis read 342 mV of
# drop on the routed top of run plf-route-5, against 36.5 mV without it
# (trials on the same layout, powers and feed points); sign-off's analysis
# reads the database alone.
read_def $::env(PLF_IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Sheet resistances
set channel [open $::env(PLF_IR_RES)]
set count 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> name value] || ![string is double -strict $value]} {
    fail "parse: unread line of $::env(PLF_IR_RES): $line"
  }
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "parse: no layer $name in the technology"
  }
  $layer setResistance $value
  incr count
}
close $channel
# Every layer of the supply wires, vias included, needs a resistance
set used [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "parse: the layout has no net $name"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach via_box [$via getBoxes] {
          dict set used [[$via_box getTechLayer] getName] 1
        }
      } else {
        dict set used [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach name [dict keys $used] {
  if {[[$tech findLayer $name] getResistance] <= 0} {
    fail "resistance: layer $name of the supply wires has none"
  }
}
puts "Resistances of [dict size $used] layers of the supply wires: [lsort [dict keys $used]]"


# Instance powers, in watts; every partition must have one
set channel [open $::env(PLF_IR_POWER)]
set powered 0
set partitions_powered 0
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\S+)\s+([0-9.eE+-]+)$} $line -> name value] || ![string is double -strict $value]} {
    fail "parse: unread line of $::env(PLF_IR_POWER): $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # The layout keeps the brackets of a bus bit escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    fail "parse: no instance $name in the layout"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $value
  incr powered
  if {[[$inst getMaster] isBlock] && $value > 0} {
    incr partitions_powered
  }
}
close $channel
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr partitions
  }
}
if {$partitions == 0 || $partitions_powered != $partitions} {
  fail "power: $partitions_powered of $partitions partitions have a power above 0"
}
puts "Powers of $powered instances, $partitions partitions among them"

# Feed points from the bump map: ["M9", x, y] entries under sources.NET
set channel [open $::env(PLF_IR_SOURCES)]
set text [read $channel]
close $channel
set half [expr {$::env(PLF_IR_SIZE) / 2.0}]
set failed 0
set_pdnsim_net_voltage -net VDD -voltage $::env(PLF_IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} {
  if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} {
    fail "parse: no sources.$net in $::env(PLF_IR_SOURCES)"
  }
  set points [regexp -all -inline {\["(M[0-9]+)", ([0-9.]+), ([0-9.]+)\]} $body]
  if {[llength $points] == 0} {
    fail "parse: sources.$net holds no point"
  }
  set vsrc $::env(PLF_IR_OUT)/$net.vsrc
  set out [open $vsrc w]
  set source_voltage [expr {$net eq "VDD" ? $::env(PLF_IR_SUPPLY) : 0.0}]
  foreach {- layer x y} $points {
    puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $::env(PLF_IR_SIZE) $source_voltage]
  }
  close $out
  set voltages $::env(PLF_IR_OUT)/$net.voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
  if {![file readable $voltages]} {
    fail "drop/$net: the analysis wrote no voltages"
  }

  # The worst node, from the voltage file
  set channel [open $voltages]
  set worst ""
  set nodes 0
  foreach line [lrange [split [read $channel] \n] 1 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line ,]
    set voltage [lindex $fields end]
    if {![string is double -strict $voltage]} {
      fail "parse: unread line of $voltages: $line"
    }
    set drop [expr {$net eq "VDD" ? $::env(PLF_IR_SUPPLY) - $voltage : $voltage}]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst [list $drop $line]
    }
    incr nodes
  }
  close $channel
  if {$nodes == 0} {
    fail "drop/$net: no node in $voltages"
  }
  lassign $worst drop where
  set percent [expr {100.0 * $drop / $::env(PLF_IR_SUPPLY)}]
  set verdict [expr {$percent <= $::env(PLF_IR_LIMIT) ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "%s  drop/%s: %.2f%% (%.1f mV) against %.2f%%, %d feed points, %d nodes, worst node %s" \
    $verdict $net $percent [expr {1000 * $drop}] $::env(PLF_IR_LIMIT) [expr {[llength $points] / 4}] $nodes $where]
}
exit $failed
