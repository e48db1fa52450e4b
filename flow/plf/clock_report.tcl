# plf clock arrival at the registers of every level

# Read a partition's insertion delay from its Liberty view: the largest
# max_clock_tree_path or the smallest min_clock_tree_path of its clk pin
proc plf_view_insertion {files cell kind} {
  foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "cell *\\(\"?$cell\"?\\)" $text]} {
      continue
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
      set start [string first {pin(clk)} $text]
    }
    set values {}
    foreach {- type body} [regexp -all -inline {timing_type : (min|max)_clock_tree_path;([^\}]*\}[^\}]*\})} [string range $text $start [expr {$start + 2000}]]] {
      if {$type eq $kind} {
        foreach {- value} [regexp -all -inline {values\("([-0-9.]+)"\)} $body] {
          lappend values $value
        }
      }
    }
    if {[llength $values]} {
      return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
    }
  }
  return 0.0
}

# Late arrivals come from the slow corner and early ones from the fast corner
report_checks -path_delay max -group_path_count 1 -format end > /dev/null
set top_late {}
set top_early {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {$late eq "" || $late > 1e10} {
    continue
  }
  lappend top_late $late
  lappend top_early [get_property $pin arrival_min_rise]
}
if {![llength $top_late]} {
  utl::warn FLW 982 "No clocked register of the top was found."
  return
}
set mean_late [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$top_late]] / [llength $top_late]}]
set mean_early [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$top_early]] / [llength $top_early]}]
puts [format "Top registers (%d): late %.1f to %.1f ps, mean %.1f; early %.1f to %.1f ps, mean %.1f" \
  [llength $top_late] [tcl::mathfunc::min {*}$top_late] [tcl::mathfunc::max {*}$top_late] $mean_late \
  [tcl::mathfunc::min {*}$top_early] [tcl::mathfunc::max {*}$top_early] $mean_early]

# Add each partition's own insertion delay to the arrival at its clock pin
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set view_late [plf_view_insertion $::env(SLOW_LIB_FILES) $master max]
  set view_early [plf_view_insertion $::env(FAST_LIB_FILES) $master min]
  puts [format "%-9s clock pin late %.1f + %.1f = %.1f ps (%+.1f against the top's mean), early %.1f + %.1f = %.1f ps (%+.1f)" \
    [$inst getName] $late $view_late [expr {$late + $view_late}] [expr {$late + $view_late - $mean_late}] \
    $early $view_early [expr {$early + $view_early}] [expr {$early + $view_early - $mean_early}]]
}
