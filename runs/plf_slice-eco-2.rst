plf_slice-eco-2: repeaters on the slice's long clock leaves
===========================================================

Run plf_slice-eco-1 split every clock net whose sinks spanned more than
60 um, nine in all, and routed 606 nets again. Read again, the slice's long
leaves are four leaves of the response stage's gated clocks that each reach
one flop far from the rest of their sinks, and the one that fails the slew
limit reaches 93 um::

  clknet_3_0__leaf_u_response.check_clk: 12 flops at x = 120 to 131 um, check_rsp[17] at x = 32.7 um

This run (``flow/common/eco_clock_leaves.tcl`` as rewritten for it, at
commit d595733, with ``PLF_ECO_LEAF_REACH=60`` and
``PLF_ECO_LEAF_BUFFER=BUFx4_ASAP7_75t_L``, 8 threads) moves each register
sink that lies more than 60 um from its leaf buffer behind a repeater placed
halfway along the wire, so that each half carries about a quarter of the
wire's RC. Only registers' clock pins count: a first start also took a
buffer of the main tree (``clkbuf_leaf_0_clk``, 62.5 um away), whose whole
leaf a repeater would have delayed, and was stopped. The run found::

  Clock leaf ECO: 4 leaves reach further than 60 um
  Clock leaf ECO: clknet_3_2__leaf_u_response.check_clk, u_response.check_rsp\[12\]$_DFF_P_/CLK behind clock_leaf_eco_0 at (64.8, 19.6) um, 73.0 um from its driver
  Clock leaf ECO: clknet_3_0__leaf_u_response.check_clk, u_response.check_rsp\[17\]$_DFF_P_/CLK behind clock_leaf_eco_1 at (77.8, 12.0) um, 93.3 um from its driver
  Clock leaf ECO: clknet_3_4__leaf_u_response.main_clk, u_response.main_rsp\[10\]$_DFF_P_/CLK behind clock_leaf_eco_2 at (76.8, 7.3) um, 95.5 um from its driver
  Clock leaf ECO: clknet_3_6__leaf_u_response.main_clk, u_response.main_rsp\[14\]$_DFF_P_/CLK behind clock_leaf_eco_3 at (70.8, 12.6) um, 73.3 um from its driver
  Clock leaf ECO: 8 nets are routed again

Detailed routing, markers after each pass::

  first try:   stopped in pass 1 by DRT-1231 on the scan enable pins of
               u_table.g_entry[83].peer_q[5] and g_entry[59].peer_q[5];
               108 neighbouring nets freed
  second try:  2462, 1189, 1133, 350, then DRT-1231 in pass 5 on the D pin of
               u_table.g_entry[30].epoch_q[0]; 54 nets freed
  third try:   2238, 658, 602, 399, then 340 in each of the passes 5 to 64

The router ended with 340 markers that it no longer moved
(``6_eco_drc.rpt``): 159 metal spacing on M2, 86 on M1, 27 shorts on M4,
and a few of other kinds. 207 of them name VDD or VSS, and they lie around
x = 100 to 120 um, y = 10 to 30 um, where the freed nets and the leaf
buffers of the response and table clocks are. The layout is therefore not
usable, and no sign-off was run on it.

A second trial in a scratch folder ran the router with ``-no_pin_access``,
so that it keeps the access points that the first routing stored in the
database, and gave each new buffer (a BUFx12, of which the slice has about
400 in each orientation) the access points of a placed buffer of the same
master and orientation at the same offset from the tracks. The router found
no access point for the same two scan enable pins all the same, although
the database holds a preferred access point for each; it was stopped in its
first pass to free the cores for the top.

Outcome: the slice ends on its base variant (``PLF_FINAL_VARIANT_plf_slice
= base`` in ``flow/flow.mk``, and ``signoff/plf_slice.toml`` names the base
layout). Its clock slew stays open in ``signoff/pending`` with the figures of
run plf_slice-route-1. The ways left are the repeaters placed before
detailed routing, in a full routing of the slice (about four hours on 8
threads), or a routing of the changed nets alone with every other net held
as a special net.
