# Flat timing across the levels

proc fail {message} {
  puts "flat_timing: FAIL: $message"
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

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

# Run a command and return what it reports, echoing the first lines to the log
proc captured {args} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $args} message]
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    puts [join [lrange [split [string trimright $text] "\n"] 0 19] "\n"]
  }
  if {$status} {
    fail "[lindex $args 0]: $message"
  }
  return $text
}

set start [clock seconds]
set corner [setting PLF_CORNER]
if {![dict exists {slow SS fast FF typ TT} $corner]} {
  fail "unknown corner $corner (slow, fast or typ)"
}
set spef_name [dict get {slow SS fast FF typ TT} $corner]
set level [setting PLF_LEVEL plf]
set levels_dir [setting PLF_LEVELS_DIR build/signoff]
set variant [setting PLF_VARIANT base]
set modes [setting PLF_MODES "func shift"]
set report [setting PLF_REPORT]
set path_count [setting PLF_PATHS 10]
set report_dir [file dirname $report]
file mkdir $report_dir

# Collect the levels' netlists, parasitics and constraints
proc level_file {name kind} {
  set folder [file join $::levels_dir $name-$::variant]
  if {$kind eq "netlist"} {
    return [need_file [file join $folder layout final.v]]
  }
  return [need_file [file join $folder parasitics $::spef_name.spef]]
}

set sdc [need_file constraints/$level.sdc]
# Time the ports with their drivers, as sign-off does
unset -nocomplain ::env(PLF_SDC_NO_DRIVERS)
set netlists [list [level_file $level netlist]]
if {$level eq "plf"} {
  set partition_cells {plf_slice plf_pruner}
} else {
  set partition_cells {}
}
foreach cell $partition_cells {
  lappend netlists [level_file $cell netlist]
}
puts "flat_timing: $level at $corner, modes $modes, netlists $netlists"

# Read the Liberty. The kit's clock gate has a when condition on its CLK to
# GCLK arc, and OpenSTA drops that arc where case analysis holds the test
# enable at 1, which leaves every gated register untimed in shift mode. A copy
# without the condition is read in its place.
suppress_msg 1212
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set liberty_dir [file join $report_dir liberty]
set gate_copies 0
foreach path [setting PLF_LIBERTY] {
  need_file $path
  if {[file extension $path] eq ".lib"} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[string first $gate_condition $text] >= 0} {
      file mkdir $liberty_dir
      set path [file join $liberty_dir [file tail $path]]
      set channel [open $path w]
      puts -nonewline $channel [string map [list $gate_condition ""] $text]
      close $channel
      incr gate_copies
    }
  }
  read_liberty $path
}
if {$gate_copies == 0} {
  fail "no Liberty file has the clock gate's condition, so the shift-mode copy was not made"
}
puts "flat_timing: Liberty read ([elapsed]), clock gate condition removed in $gate_copies files"

# Read the netlists, link the level and check that every cell is known
proc load_design {} {
  foreach netlist $::netlists {
    read_verilog $netlist
  }
  set text [captured link_design $::level]
  foreach line [split $text "\n"] {
    if {[regexp {^Warning} $line] && ![regexp {^Warning 19[89]:} $line]} {
      fail "link: $line"
    }
  }

  set unknown {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    if {[get_property $instance liberty_cell] ne "NULL"} continue
    # A physical cell with no Liberty (tap, end cap) has no signal pin
    if {[llength [get_pins -quiet -of_objects $instance]]} {
      lappend unknown "[get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
  if {[llength $unknown]} {
    fail "[llength $unknown] cells without a Liberty view or netlist, first [lrange $unknown 0 4]"
  }

  set ::partitions {}
  foreach instance [get_cells -quiet *] {
    if {[get_property $instance ref_name] ni $::partition_cells} continue
    if {![get_property $instance is_hierarchical]} {
      fail "partition [get_full_name $instance] is not linked to its netlist"
    }
    lappend ::partitions [get_full_name $instance] [get_property $instance ref_name]
  }
  if {[llength $::partition_cells] && [dict size $::partitions] != 5} {
    fail "expected 5 partition instances, found [dict keys $::partitions]"
  }
}

# Read each level's parasitics, a partition's at its instance, and check that
# every driver with a load is annotated
proc read_parasitics {} {
  set text [captured read_spef [level_file $::level spef]]
  dict for {instance cell} $::partitions {
    append text [captured read_spef -path $instance [level_file $cell spef]]
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "parasitics: $line"
    }
  }

  set text [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no annotation summary in report_parasitic_annotation"
  }
  set loaded {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
      # An output with no net at all gives NULL
      set net [lsearch -all -inline -not [get_nets -quiet -of_objects [get_pins $name]] NULL]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "unannotated driver $name is not a pin or port"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded nets without parasitics, first [lrange $loaded 0 4]"
  }
  puts "flat_timing: parasitics read, $count drivers without parasitics, none of them loaded"
}

# Name the level that a pin belongs to, the top's own logic as top
proc level_of {name} {
  set first [lindex [split $name /] 0]
  if {$first ne $name && [dict exists $::partitions $first]} {
    return $first
  }
  if {[llength $::partition_cells]} {
    return top
  }
  return $::level
}

# Sum the endpoint slacks of each level, in ps
proc endpoint_figures {} {
  set figures {}
  foreach name [concat [level_of ""] [dict keys $::partitions]] {
    dict set figures $name [dict create endpoints 0 setup_wns INF setup_tns 0.0 setup_failing 0 \
      hold_wns INF hold_tns 0.0 hold_failing 0]
  }
  foreach pin [sta::endpoints] {
    set name [level_of [get_full_name $pin]]
    dict with figures $name {
      incr endpoints
      foreach {check property} {setup slack_max hold slack_min} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack]} continue
        if {[set ${check}_wns] eq "INF" || $slack < [set ${check}_wns]} {
          set ${check}_wns $slack
        }
        if {$slack < 0} {
          set ${check}_tns [expr {[set ${check}_tns] + $slack}]
          incr ${check}_failing
        }
      }
    }
  }
  return $figures
}

proc format_slack {value} {
  if {$value eq "INF"} {
    return "-"
  }
  return [format %.1f $value]
}

# List the worst paths through the partitions' pins
proc crossing_paths {delay count} {
  set boundary [get_pins [lmap instance [dict keys $::partitions] { string cat $instance /* }]]
  set rows {}
  foreach path_end [find_timing_paths -path_delay $delay -through $boundary \
    -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set visited {}
    foreach point [get_property $path_end points] {
      set name [level_of [get_full_name [get_property $point pin]]]
      if {[lindex $visited end] ne $name} {
        lappend visited $name
      }
    }
    lappend rows [list [get_property $path_end slack] [join $visited " > "] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Count the port budgets from the registers that sign-off counts them from.
# Sign-off times the top with each partition as a hardened block, whose
# registers are no sinks of the top's tree, so the top's ports count from the
# mean arrival at the top's own registers. Flat, the partitions' registers are
# registers too, and the constraints' helper (/opt/signoff/sdc.tcl, which
# the constraints source at each read) would count them as well. A trace on
# source puts a filter on the helper's register list each time the helper
# is loaded, which leaves out the registers inside a partition instance. At
# a partition level no instance is a partition, so every register counts.
set helper_loads 0
set helper_calls 0
set count_all_registers 0
proc filter_helper_registers {command code result op} {
  if {[info commands ::clock_arrival::latencies] eq ""} return
  if {[string match "*own_registers*" [info body ::clock_arrival::latencies]]} return
  if {[info commands ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    # own_registers: the registers outside the partitions
    set found [all_latencies $skip]
    incr ::helper_calls
    if {$::count_all_registers} {
      return $found
    }
    set kept {}
    dict for {clock pins} $found {
      dict for {pin corners} $pins {
        set first [lindex [split [sta::get_full_name $pin] /] 0]
        if {![dict exists $::partitions $first]} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
  incr ::helper_loads
}
trace add execution source leave filter_helper_registers

set lines {}
set verdict PASS
foreach mode $modes {
  set ::env(SIGNOFF_MODE) $mode
  puts "flat_timing: $mode: linking ([elapsed])"
  load_design
  read_parasitics

  # Read the mode's constraints with the clock tree built, so that the port
  # budgets count from the mean clock arrival at the registers. The port
  # budgets' helper remembers every port that had an input delay with a
  # reference pin, and the new link can reuse the old pins' addresses, so its
  # record goes with the old network.
  set ::clock_tree_built 1
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  puts "flat_timing: $mode: reading $sdc ([elapsed])"
  set loads $helper_loads
  set calls $helper_calls
  foreach line [split [captured read_sdc $sdc] "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fail "$mode: constraints: $line"
    }
  }
  if {$helper_loads == $loads || $helper_calls == $calls} {
    fail "$mode: the constraints did not count their port budgets with the helper /opt/signoff/sdc.tcl\
      (loaded [expr {$helper_loads - $loads}] times, asked [expr {$helper_calls - $calls}] times)"
  }

  # Derate the SRAMs by 10%, as each partition's constraints do, because their
  # only view is typical. The top's constraints know no SRAM.
  set memories [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
  if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late -cell_delay 1.10 $memories
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  # Read the parasitics again, since a load set by the constraints is timed
  # wrongly until they are
  read_parasitics

  # Check the period and the 5% derates that the constraints set
  set period [get_property [get_clocks clk] period]
  if {$mode eq "shift"} {
    set expected 10000.0
  } else {
    set expected [setting PLF_PERIOD 1000.0]
  }
  if {abs($period - $expected) > 0.01} {
    fail "$mode: clk period is $period ps, expected $expected"
  }
  set written [file join $report_dir $level.$corner.$mode.sdc]
  write_sdc -no_timestamp $written
  set channel [open $written]
  set text [read $channel]
  close $channel
  foreach {side value} {early 0.9500 late 1.0500} {
    set together [regexp "\nset_timing_derate -$side $value\n" $text]
    set cells [regexp "\nset_timing_derate -cell_delay -$side $value\n" $text]
    set nets [regexp "\nset_timing_derate -net_delay -$side $value\n" $text]
    if {!$together && !($cells && $nets)} {
      fail "$mode: the constraints set no $side derate of $value on cells and nets"
    }
  }

  # Time the design and check the sum of the levels against the totals. Each
  # endpoint's slack is read rounded to 0.001 ps.
  puts "flat_timing: $mode: timing ([elapsed])"
  set figures [endpoint_figures]
  set setup_failing 0
  set hold_failing 0
  set setup_tns 0.0
  set all 0
  dict for {name values} $figures {
    incr setup_failing [dict get $values setup_failing]
    incr hold_failing [dict get $values hold_failing]
    set setup_tns [expr {$setup_tns + [dict get $values setup_tns]}]
    incr all [dict get $values endpoints]
  }
  if {$all == 0} {
    fail "$mode: no endpoints"
  }
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set timer_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set timer_setup_failing [sta::endpoint_violation_count max]
  set timer_hold_failing [sta::endpoint_violation_count min]
  if {$setup_failing != $timer_setup_failing || $hold_failing != $timer_hold_failing
    || abs($timer_tns - $setup_tns) > 0.5 + 0.001 * $setup_failing} {
    fail "$mode: the levels' endpoints ($setup_failing and $hold_failing failing, TNS $setup_tns ps)\
      don't add up to the timer's totals ($timer_setup_failing and $timer_hold_failing, TNS $timer_tns ps)"
  }

  # Tabulate the levels
  lappend lines "" "Mode $mode, corner $corner, clk period [format %.1f $period] ps, slacks in ps"
  set mean_own [mean_clock_arrival clk]
  set count_all_registers 1
  set mean_all [mean_clock_arrival clk]
  set count_all_registers 0
  if {[dict size $partitions]} {
    lappend lines [format "Port budgets count from the mean arrival of clk at the top's own registers, %.1f ps,\
      as sign-off's do (at all registers, the partitions' included, %.1f ps)" $mean_own $mean_all] ""
  } else {
    lappend lines [format "Port budgets count from the mean arrival of clk at the registers, %.1f ps" $mean_own] ""
  }
  set format "%-11s %10s %12s %8s %10s %12s %8s %10s"
  set rule [string repeat - 87]
  lappend lines [format $format level "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints] $rule
  dict for {name values} $figures {
    set row [list $name]
    foreach key {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing endpoints} {
      set value [dict get $values $key]
      if {[string match *_wns $key]} {
        set value [format_slack $value]
      } elseif {[string match *_tns $key]} {
        set value [format %.1f $value]
      }
      lappend row $value
    }
    lappend lines [format $format {*}$row]
  }
  lappend lines $rule [format $format all [format %.1f $setup_wns] [format %.1f $setup_tns] $setup_failing \
    [format %.1f $hold_wns] [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] $hold_failing $all]

  # List the worst paths across the partitions' edges
  if {[dict size $partitions]} {
    foreach {check delay} {setup max hold min} {
      set rows [crossing_paths $delay $path_count]
      if {![llength $rows]} {
        fail "$mode: no $check path crosses a partition's edge"
      }
      lappend lines "" "Worst $check paths across a partition's edge" ""
      foreach row $rows {
        lassign $row slack levels from to
        lappend lines [format "%8.1f  %-22s %s -> %s" $slack $levels $from $to]
      }
    }
  }

  # Keep the worst paths in full beside the table
  set details [file join $report_dir $level.$corner.$mode.paths.txt]
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 > $details
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pin fanout} -digits 1 >> $details
  set channel [open $details]
  set text [read $channel]
  close $channel
  if {[regexp -all {slack \((MET|VIOLATED)\)} $text] < 2} {
    fail "$mode: no setup or no hold path in $details"
  }

  set summary [format "%s %s %s: setup WNS %.1f ps, TNS %.1f ps, %d failing; hold WNS %.1f ps, %d failing; %d endpoints" \
    $level $corner $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing $all]
  puts "flat_timing: $summary ([elapsed])"
  if {$setup_wns < 0 || $hold_wns < 0} {
    set verdict FAIL
  }
}

# Write the report
set channel [open $report w]
puts $channel "Timing of $level at the $corner corner, written by scripts/flat_timing.tcl"
puts $channel "Netlists: [join $netlists {, }]"
foreach line $lines {
  puts $channel $line
}
puts $channel ""
puts $channel "Verdict: $verdict"
close $channel
puts "flat_timing: wrote $report"
puts "flat_timing: $level $corner $verdict ([elapsed])"
if {$verdict ne "PASS"} {
  exit 2
}
exit 0
