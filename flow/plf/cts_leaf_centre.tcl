# Clock leaf centring

# The tree builder places a leaf buffer on its H-tree, not among the
# registers that it drives, and a gated leaf of the liveness banks stood up
# to 38 um from all of its registers. In the channel under the slices such a
# leaf was routed through M6 and M7 for 245 um, and its registers saw
# 273.2 ps of clock slew at the typical corner against the limit of 60 ps
# (run plf-eco-6). Every leaf buffer that lies more than PLF_LEAF_CENTRE um
# from the centre of its registers moves to that centre, with the dummy
# loads beside it. The longer wire is then on the net above, which a
# BUFx12 drives into a few buffer inputs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_limit [expr {$::env(PLF_LEAF_CENTRE) * $dbu}]
set skip_nets [concat $::plf_trunk $::plf_lockup_nets]

proc plf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $skip_nets} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # Take leaves alone: registers and dummy loads, no tree cell
  set registers {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {![$master isBlock] && [$master isSequential] && ![regexp {^ICG} [$master getName]]} {
      lappend registers $inst
    } else {
      set leaf 0
      break
    }
  }
  if {!$leaf || ![llength $registers]} {
    continue
  }

  # Move the buffer and its dummies to the registers' centre
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [plf_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $registers]}]
  set centre_y [expr {$sum_y / [llength $registers]}]
  set buffer [$driver getInst]
  lassign [plf_centre $buffer] buffer_x buffer_y
  set offset [expr {abs($centre_x - $buffer_x) + abs($centre_y - $buffer_y)}]
  if {$offset <= $centre_limit} {
    continue
  }
  foreach inst [concat [list $buffer] $dummies] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $centre_x - $buffer_x}] [expr {$y + $centre_y - $buffer_y}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 926 [format "%s moves %.1f um to the centre of its %d registers." \
    [$buffer getName] [expr {double($offset) / $dbu}] [llength $registers]]
  incr moved
}
utl::info FLW 927 "$moved clock leaf buffers moved to the centre of their registers, more than $::env(PLF_LEAF_CENTRE) um away."
