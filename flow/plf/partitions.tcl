# plf partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::plf_places]} {
  utl::error FLW 951 "The outline script has not run."
}

# Find the slices by master, each with the group of the ports it serves,
# and the pruner
set placed {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    plf_slice {
      set net [[$inst findITerm pg_req_valid] getNet]
      set group ""
      foreach bterm [$net getBTerms] {
        regexp {^pg([0-9])_req_valid$} [$bterm getName] -> group
      }
      if {$group eq ""} {
        utl::error FLW 952 "Slice [$inst getName] serves no port group."
      }
      dict set placed slice$group $inst
    }
    plf_pruner {
      dict set placed pruner $inst
    }
  }
}
if {[lsort [dict keys $placed]] ne {pruner slice0 slice1 slice2 slice3}} {
  utl::error FLW 953 "Expected four slices of groups 0 to 3 and one pruner, found [dict keys $placed]."
}

# Place every partition upright at its place in the outline
dict for {key inst} $placed {
  lassign [dict get $::plf_places $key] x y
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 954 "Placed [$inst getName] at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])."
}
