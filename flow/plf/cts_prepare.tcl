# plf clock tree preparation

# Take the partitions' clock pins off the clock net
source $::env(PLF_COMMON)/cts_prepare.tcl

# Move each lockup latch next to the partition scan input that it feeds. The
# path from the latch to that pin has half a cycle in the functional mode,
# and a trial left one latch 143 um from its pin, 34 ps short. The long wire
# moves to the latch's input, which has the whole cycle. They move before
# the tree is built, so that each joins a leaf beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set partition [[[lindex $loads 0] getInst] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {[$pin yMin] <= [$partition yMin]} {
    set y [expr {[$partition yMin] - round(2.0 * $dbu)}]
  } else {
    set y [expr {[$partition yMax] + round(1.0 * $dbu)}]
  }
  $inst setLocation $x $y
  incr moved
}
detailed_placement
utl::info FLW 985 "Moved $moved lockup latches next to the partition scan inputs they feed."
