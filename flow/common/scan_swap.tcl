# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  utl::error FLW 921 "The design has no scan_en port."
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap every DFFHQN for the SDFH of the same drive and threshold voltage. Both
# have only QN, so the function is kept. Flip-flops with an asynchronous reset
# (reset synchronizers) have no scan twin and stay out of the chains. SI is
# looped back to the flop's own QN until the chains are stitched after placement.
# The two stages of each clock-domain synchronizer also stay out, because a
# chain through the first stage would load it with more than the second stage.
set synchronizer_patterns {*u_sync.meta* *u_sync.q*}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synchronizer 0
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    lappend kept "[$inst getName] ([$master getName])"
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "No SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

utl::info FLW 923 "Scan swap: $swapped flip-flops to SDFH, [llength $kept] left out."
foreach entry $kept {
  utl::info FLW 924 "Left out of scan: $entry"
}
