# Clock leaf centring

# The tree builder places a leaf buffer on its H-tree, not among the
# registers that it drives. A gated leaf of the top's liveness banks stood
# 31 um from all of its registers and was routed through M6 and M7 for
# 245 um, so its registers saw 273.2 ps of clock slew at the typical corner
# against the limit of 60 ps (run plf-eco-6). A leaf of a pruner bank's read
# clock stood 33 to 37 um from its ten registers and gave them 95.7 ps
# (run plf_pruner-route-5). Every leaf buffer that lies more than half a
# cluster's diameter (CTS_CLUSTER_DIAMETER) from the centre of its
# registers moves to that centre, with the dummy loads beside it. The
# longer wire is then on the net above, which a BUFx12 drives into a few
# buffer inputs. Nets named in ::plf_leaf_skip_nets are left as they are,
# and the caller legalizes the placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_limit [expr {$::env(CTS_CLUSTER_DIAMETER) * $dbu / 2}]
if {![info exists ::plf_leaf_skip_nets]} {
  set ::plf_leaf_skip_nets {}
}

proc plf_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || $net in $::plf_leaf_skip_nets} {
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
utl::info FLW 927 [format "%d clock leaf buffers moved to the centre of their registers, more than %.1f um away." \
  $moved [expr {$::env(CTS_CLUSTER_DIAMETER) / 2.0}]]
