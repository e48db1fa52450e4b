# Scan chain order on the clock tree

# Order each chain by the leaves of the clock tree, so that neighbours in a
# chain mostly share a clock net. Chains stitched by place alone run across
# leaves, gated branches and the free tree: in the pruner 974 of its 4,674
# shift paths then missed hold, and 150 once the chains were ordered. Each
# chain keeps its flip-flops and its ports.
set block [ord::get_db_block]
set ::scan_band [expr {10 * [$block getDbUnitsPerMicron]}]
set ::scan_link_buffers {}

# Find the scan input of a flip-flop on a net, directly or behind one buffer
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      if {[$output getNet] ne "NULL"} {
        set found [next_scan_input [$output getNet]]
        if {$found ne ""} {
          lappend ::scan_link_buffers $inst
          return $found
        }
      }
    }
  }
  return ""
}

# Key a place for a serpentine over bands of the core, south to north
proc serpentine_key {x y} {
  set row [expr {$y / $::scan_band}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# Order each chain in turn
set chain 0
while {[set head_buffer [$block findInst "scan_in_buffer_$chain"]] ne "NULL"} {
  set tail_buffer [$block findInst "scan_out_buffer_$chain"]
  set tail_input [$tail_buffer findITerm A]

  # Walk the chain from its input
  set flops {}
  set net [[$head_buffer findITerm Y] getNet]
  set head_net $net
  while {[set scan_input [next_scan_input $net]] ne ""} {
    set flop [$scan_input getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # Group the flip-flops by the driver of their clock net, and order the
  # groups and the flip-flops in each by place
  set groups [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict lappend groups $leaf $flop
  }
  set keyed {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set count [llength $members]
    set sorted [lmap entry [lsort -index 0 [lmap flop $members {
      list [serpentine_key {*}[$flop getLocation]] $flop
    }]] {lindex $entry 1}]
    lappend keyed [list [serpentine_key [expr {$x / $count}] [expr {$y / $count}]] $sorted]
  }
  set ordered {}
  foreach entry [lsort -index 0 $keyed] {
    lappend ordered {*}[lindex $entry 1]
  }

  # Stitch the chain again in the new order, straight from each QN to the
  # next SI
  set previous $head_net
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail_input disconnect
  $tail_input connect $previous
  utl::info FLW 944 "Scan chain $chain: [llength $ordered] flip-flops on [dict size $groups] clock nets."
  incr chain
}

# Remove buffers of the old order that are left without loads
foreach inst [lsort -unique $::scan_link_buffers] {
  set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    utl::info FLW 945 "Removed [$inst getName], which drove only the old scan order."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
