# SRAM clock pins before the tree

# Take the clock pins of every macro off their nets. The tree builder would
# otherwise give the SRAMs a macro tree of their own and clock them well ahead
# of the registers. cts_macro_clocks.tcl hangs them on the register tree once
# it is built.
set ::plf_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin eq "" || ![get_property $lib_pin is_clock]} {
      continue
    }
    lappend ::plf_macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "Took [llength $::plf_macro_clock_pins] macro clock pins off the clock net for the tree."
