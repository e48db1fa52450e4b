# Register clock pins of the routed pruner that move to a nearby leaf buffer
# (plf_pruner-route-4_clock_pins.tcl), one register and its new leaf buffer a line.
#
# Sign-off's clock slew limit is 60 ps at TT. On the layout of commit
# 251c2ee, three register clock pins saw more at the far end of their
# wire: port_data_q[11] of arrival queue 0 (74.6 ps), the one register on
# the level-4 net clknet_4_0_0_clk_regs, among its 14 leaf buffers, and
# cfg_rdata[21] and [23] (69.7 and 69.5 ps), 25 um from their leaf buffer
# where its other sinks lie within 7 um. Each takes a leaf buffer 2 to 5 um
# away. At TT (sign-off's parasitics), port_data_q[11] is then clocked with
# the rest of its queue's word, at about 278 ps instead of 245 ps, and
# cfg_rdata[21] and [23] about 4 ps earlier than before (266 ps).
g_arrival\[0\].u_queue.port_data_q\[11\]$_DFFE_PP_ clkbuf_leaf_0_clk_regs
u_config.cfg_rdata\[21\]$_DFFE_PP_ clkbuf_leaf_86_clk_regs
u_config.cfg_rdata\[23\]$_DFFE_PP_ clkbuf_leaf_87_clk_regs
