# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets as M5, where the tree is routed. The platform's default
# of 51 ohm/um for clock wires nearly doubles the tree's insertion delay.
set_wire_rc -clock -layer M5
