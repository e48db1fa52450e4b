# plf power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M7 to M9, supply pins on M9. The straps of
# VDD and VSS alternate at half the pitch.
#
# M8 and M9 carry no signal at the top, so their straps are the widest that
# the rule deck allows (2.0 um, with 1.0 um spacing beside a long wide edge)
# every 6 um for each net: a bump pad of 16 um then covers two or three straps
# of its net, and the partitions' current spreads over more of them. With
# the earlier 1.6 um straps every 10.8 um (M8) and 21.6 um (M9) the drop
# analysis read 59.8 mV on VDD and 88.5 mV on VSS, and with these 35.9 mV
# and 54.9 mV (run plf-grid-1).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $::env(PLF_M7_STRAP_WIDTH) -pitch $::env(PLF_M7_STRAP_PITCH) \
  -spacing [expr {$::env(PLF_M7_STRAP_PITCH) / 2.0 - $::env(PLF_M7_STRAP_WIDTH)}] -offset 2.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Vias. The kit's default V6 arrays stand closer than the rule deck allows,
# and so do pdngen's V8 arrays, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions, whose M6 straps are their supply pins, joined from the M7 straps
define_pdn_grid -name partitions -macro -cells {plf_slice plf_pruner} -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
