# Parasitics of a routed database, for a timing ECO round
#
# Extraction runs in a session of its own that writes no database: OpenRCX
# orders each net's wire for its own use, and a database written after it
# (the final ECO's hold round of run plf-route-8) had its wires encoded
# anew, with thousands of spacing markers in sign-off's routing check and
# two M2 shapes missing from the GDS.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {PLF_ECO_SOURCE RCX_RULES} {
  if {![file readable $::env($name)]} {
    utl::error FLW 1002 "Extraction: missing input $::env($name)"
  }
}
read_db $::env(PLF_ECO_SOURCE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PLF_ECO_SPEF)
puts "Extraction: wrote $::env(PLF_ECO_SPEF)"
