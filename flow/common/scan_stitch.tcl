# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(PLF_PORT_BUFFER)]

# Find the chain ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error FLW 931 "The design has no scan_in ports."
}

# Order the scan flops in a serpentine over bands of the core, from south to
# north, so that each link joins neighbours
set band [expr {10 * $dbu}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set across [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $across $inst]
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

# Drop a net's driver chain of ties and buffers that now drive nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[lindex [$net getITerms] 0] getInst]
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input_net
  }
}

# Add a buffer at a port, placed at the port's pin
proc add_port_buffer {bterm name input_net output_net master} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $input_net
    } else {
      [$buffer findITerm [$mterm getName]] connect $output_net
    }
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}

# Cut the order into equal chains and link each from scan_in to scan_out,
# with a buffer at each port
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $in_net
  }
  set previous [odb::dbNet_create $block "scan_chain_${chain}_head"]
  add_port_buffer $scan_in "scan_in_buffer_$chain" $in_net $previous $buffer_master

  foreach flop $members {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_out"]
      [$flop findITerm QN] connect $previous
    }
  }

  set old_net [$scan_out getNet]
  $scan_out disconnect
  remove_dead_drivers $old_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $scan_out connect $out_net
  add_port_buffer $scan_out "scan_out_buffer_$chain" $previous $out_net $buffer_master
  utl::info FLW 932 "Scan chain $chain: [llength $members] flip-flops."
}

# Join these buffers, and those that the placer added, to the supplies
global_connect
