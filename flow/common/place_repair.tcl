# Setup repair after global placement

# Repair setup with the flow's margin before detailed placement. The stock
# flow repairs nothing here, and its first setup repair after the clock tree
# then starts from paths that placement could have shortened.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLF_SETUP_MARGIN) \
  -repair_tns 100 -skip_last_gasp -verbose

# Report what is left
report_worst_slack -max
report_tns
