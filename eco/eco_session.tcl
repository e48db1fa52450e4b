# Session of a timing ECO round: the routed database, its parasitics and
# the constraints, and the procedures that the rounds share
#
# The round names itself in ::plf_eco_round before it sources this file.
# PLF_ECO_SPEF_SLOW and PLF_ECO_SPEF_FAST name the parasitics of each corner.
# They are never extracted in the round's session, since the database it
# writes would then carry the extractor's new encoding of every wire
# (eco/extract.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
  utl::error FLW 1001 "$::plf_eco_round: $message"
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  return $path
}

read_db [need_file $::env(PLF_ECO_SOURCE)]
read_spef -corner slow [need_file $::env(PLF_ECO_SPEF_SLOW)]
read_spef -corner fast [need_file $::env(PLF_ECO_SPEF_FAST)]
set ::clock_tree_built 1

# The worst slack of a side, read from the worst path of each group. After a
# swap, sta::worst_slack -max was seen to read -1010 ps on the pruner where
# the worst path read +52.2 ps, as it also did once the database was loaded
# again.
proc worst {side} {
  set worst 1e30
  foreach end [find_timing_paths -path_delay [dict get {setup max hold min} $side] \
      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [$end slack] * 1e12)}]
  }
  return $worst
}

# The other flavour of a standard cell, one step faster (R to L, L to SL) or
# slower (SL to L, L to R), if it has the same footprint; no cell moves and
# no wire changes
proc other_flavour {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base flavour]} {
    return ""
  }
  set steps [dict get {faster {R L L SL} slower {SL L L R}} $direction]
  if {![dict exists $steps $flavour]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $flavour]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}
