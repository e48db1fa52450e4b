# plf_slice clock tree repair
#
# Leaves of the response stage's gated clocks each reached one flop 70 to
# 95 um from its leaf buffer, and the far one broke the clock slew limit
# (64.9 ps against 60 ps at the typical corner, run plf_slice-route-2). The
# repeaters go in before the common repair, so that the scan order and the
# timing repair see the final tree.
source $::env(PLF_COMMON)/clock_leaf_repeaters.tcl
source $::env(PLF_COMMON)/cts_repair.tcl
