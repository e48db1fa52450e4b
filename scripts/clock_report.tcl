# Clock arrival across the levels

proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

# Run a command, fail on any warning that it reports except those named
proc quiet {allowed args} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "[lindex $args 0]: $message"
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error) (\d+)} $line -> kind number] && $number ni $allowed} {
      fail "[lindex $args 0]: $line"
    }
  }
}

set start [clock seconds]
set corner [setting PLF_CORNER]
if {![dict exists {slow SS fast FF typ TT} $corner]} {
  fail "unknown corner $corner (slow, fast or typ)"
}
set spef_name [dict get {slow SS fast FF typ TT} $corner]
set levels_dir [setting PLF_LEVELS_DIR build/signoff]
set variant [setting PLF_VARIANT base]
set report [setting PLF_REPORT]
file mkdir [file dirname $report]

proc level_folder {name} {
  return [file join $::levels_dir $name-$::variant]
}

# Read the Liberty and the three netlists, and link the top
suppress_msg 1212
foreach path [setting PLF_LIBERTY] {
  read_liberty [need_file $path]
}
foreach name {plf plf_slice plf_pruner} {
  read_verilog [need_file [file join [level_folder $name] layout final.v]]
}
# Taps and end caps have no Liberty view and become empty black boxes
quiet {198 199} link_design plf
set unknown 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $instance]]} {
    incr unknown
  }
}
if {$unknown} {
  fail "$unknown cells without a Liberty view or netlist"
}
puts "clock_report: plf linked at $corner ([expr {[clock seconds] - $start}] s)"

# Find the partitions and read each level's parasitics
set partitions {}
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {$cell ni {plf_slice plf_pruner}} continue
  if {![get_property $instance is_hierarchical]} {
    fail "partition [get_full_name $instance] is not linked to its netlist"
  }
  dict set partitions [get_full_name $instance] $cell
}
if {[dict size $partitions] != 5} {
  fail "expected 5 partition instances, found [dict keys $partitions]"
}

proc read_parasitics {} {
  quiet {} read_spef [need_file [file join [level_folder plf] parasitics $::spef_name.spef]]
  dict for {instance cell} $::partitions {
    quiet {} read_spef -path $instance [need_file [file join [level_folder $cell] parasitics $::spef_name.spef]]
  }
}
read_parasitics

# Read the functional constraints with the clock tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
quiet {} read_sdc [need_file constraints/plf.sdc]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_parasitics
puts "clock_report: constraints and parasitics read ([expr {[clock seconds] - $start}] s)"

# Sort the clock pins of clk's registers by level and kind. Each arrival is
# midway between early and late, so that the derates cancel.
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {"clk" ni [get_full_name [get_property $pin clocks]]} continue
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level eq $name || ![dict exists $partitions $level]} {
    set level top
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fake* $cell]} {
    set kind SRAMs
  } else {
    set kind flops
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at $name"
  }
  dict lappend groups "$level $kind" [expr {($early + $late) / 2.0}]
}
if {![dict exists $groups "top flops"]} {
  fail "no register of the top is clocked by clk"
}
foreach instance [dict keys $partitions] {
  if {![dict exists $groups "$instance flops"]} {
    fail "no register of $instance is clocked by clk"
  }
}

# Tabulate the arrivals against the top's own flops
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set top_mean [mean [dict get $groups "top flops"]]
set format "%-16s %6s %8s %8s %8s %8s %12s"
set lines [list "Arrival of clk at register clock pins, $corner corner, flat, written by scripts/clock_report.tcl" \
  "Each arrival is midway between early and late, in ps." ""]
lappend lines [format $format group pins min mean max spread "mean - top"] [string repeat - 74]
set all_flops {}
foreach instance [concat top [dict keys $partitions]] {
  foreach kind {flops SRAMs} {
    if {![dict exists $groups "$instance $kind"]} continue
    set values [dict get $groups "$instance $kind"]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [mean $values]
    lappend lines [format $format "$instance $kind" [llength $values] [format %.1f $low] [format %.1f $average] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %+.1f [expr {$average - $top_mean}]]]
    if {$kind eq "flops"} {
      lappend all_flops {*}$values
    }
  }
}
set low [tcl::mathfunc::min {*}$all_flops]
set high [tcl::mathfunc::max {*}$all_flops]
lappend lines [string repeat - 74] [format $format "all flops" [llength $all_flops] [format %.1f $low] \
  [format %.1f [mean $all_flops]] [format %.1f $high] [format %.1f [expr {$high - $low}]] \
  [format %+.1f [expr {[mean $all_flops] - $top_mean}]]]

set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
puts "clock_report: wrote $report ([expr {[clock seconds] - $start}] s)"
exit 0
