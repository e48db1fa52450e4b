# SLVT share check

# Read the level and the database from PLF_CHECK_LEVEL and PLF_CHECK_ODB,
# and the revision from PLF_CHECK_VARIANT (base or eco, base by default)
foreach name {PLF_CHECK_LEVEL PLF_CHECK_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  arguments: set PLF_CHECK_LEVEL and PLF_CHECK_ODB"
    exit 2
  }
}
set level $::env(PLF_CHECK_LEVEL)
set odb $::env(PLF_CHECK_ODB)
set variant [expr {[info exists ::env(PLF_CHECK_VARIANT)] ? $::env(PLF_CHECK_VARIANT) : "base"}]
if {$level ni {plf_slice plf_pruner plf} || $variant ni {base eco}} {
  puts "FAIL  arguments: level $level, variant $variant"
  exit 2
}

# The specification's cap at every level, and the base flow's own limit that
# leaves the ECO its 4% of instances
set cap 28.0
set base_limit 24.0

# Read the database
puts "Checking the SLVT share of $level ($variant) in $odb"
if {![file readable $odb]} {
  puts "FAIL  database: $odb can't be read"
  exit 1
}
if {[catch {read_db $odb} message]} {
  puts "FAIL  database: $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  puts "FAIL  database: the design is [expr {$block eq "NULL" ? "missing" : [$block getName]}], not $level"
  exit 1
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Count the level's own standard cells by threshold voltage. Taps, fill and
# decap are left out, and so are macros and partitions. Tie cells, clock
# gates and clock tree buffers count like any other cell.
set counts [dict create R 0 L 0 SL 0]
set areas [dict create R 0.0 L 0.0 SL 0.0]
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(TAPCELL|FILL|DECAP)} $name]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set total_area [expr {[dict get $areas R] + [dict get $areas L] + [dict get $areas SL]}]
puts "Standard cells: $total counted, $left_out taps, fill, decap and macros left out"
foreach {vt label} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d cells %6.2f%%, %9.1f um2" $label [dict get $counts $vt] \
    [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0.0}] [dict get $areas $vt]]
}

# Refuse a cell whose threshold voltage can't be read from its name
set failures 0
set passes 0
if {[llength $unknown]} {
  set masters [lsort -unique $unknown]
  puts "FAIL  parse: [llength $unknown] cells of [llength $masters] masters with no ASAP7 threshold voltage in the name, such as [lrange $masters 0 4]"
  incr failures
}
if {$total == 0} {
  puts "FAIL  cells: the database holds no standard cells"
  exit 1
}

# Compare the share of cells with the limits
set share [expr {100.0 * [dict get $counts SL] / $total}]
set limits [list slvt_cap $cap "the specification's cap"]
if {$variant eq "base"} {
  lappend limits slvt_base $base_limit "the base flow's limit"
}
foreach {verdict limit source} $limits {
  if {$share <= $limit} {
    puts [format "PASS  %s: %.2f%% of %d cells are SLVT, %s %.1f%%" $verdict $share $total $source $limit]
    incr passes
  } else {
    puts [format "FAIL  %s: %.2f%% of %d cells are SLVT, %s %.1f%%" $verdict $share $total $source $limit]
    incr failures
  }
}
puts [format "INFO  slvt_area: %.2f%% of the counted cell area is SLVT" \
  [expr {100.0 * [dict get $areas SL] / $total_area}]]

puts "Checked $level: $passes passed, $failures failed"
exit [expr {$failures ? 1 : 0}]
