# Tap and end cells

# Insert taps every 25 um, well within the kit's 30 um rule. Every row segment
# beside a macro ends in a tap of its own.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
