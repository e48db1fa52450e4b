plf_slice-route-1: the slice routed
===================================

The slice was built to GDS and its abstract views by ``make
views-plf_slice`` on commit 7b36c98, on its core of 138.24 x 65.34 um for 96
entries, and then run through ``signoff run signoff/plf_slice.toml
--record``::

  SIGNOFF FAIL plf_slice-base (not signed off): 25 passed; failed: structure, clocks

.. image:: ../doc/images/plf_slice_6_final.png

Global routing had no overflow (M2 and M3 at 39.6% and 39.4%) and left setup
at +43.1 ps and hold at +9.9 ps (fast). Detailed routing took 4 h 10 min on 8
threads, most of it in its first three passes (13,608, 2,810 and 2,542
violations) while other runs loaded the machine. It then spent about an hour
on two violations beside a clock net's double-spaced wire on M4 before it
ended with none::

  violation type: Metal Spacing
    srcs: net:clknet_0_u_table.g_entry\[34\].field_clk net:net3792
    bbox = (103.2040, 21.0960) - (103.2050, 21.1200) on Layer M4

Setup lost 36 ps between global and detailed routing, and the margin of 40
ps that the flow repairs to is gone.

=============================================  ======================
Figure (signoff)                               Value
=============================================  ======================
Worst setup, func, SS                          +7.5 ps
Worst hold, func, FF                           +3.8 ps
Worst setup and hold, shift                    +5,497 ps, +3.8 ps
Clock latency, skew, port skew (SS)            286 ps, 44 ps, 24 ps
Clock slew (TT), worst                         87.0 ps, limit 60 ps
Placed cells, cell area                        24,202, 3,698 um2
Utilization (own check)                        51.0%
SLVT share (own check)                         0.74%
Power (workload)                               30.8 mW, 22.9 mW of it in macros
Static IR drop                                 0.25%
Router violations                              0
=============================================  ======================

Two checks failed:

- ``structure`` found 29 unread inputs: the peer, epoch and index bits of the
  request header, which the slice writes itself, and the bits of the
  response header that the specification ignores. They are now listed under
  ``[[allow]]`` with that reason, and ``signoff run --only structure`` then
  passed.
- ``clocks`` found three clock pins over the 60 ps slew limit at the typical
  corner, the worst 87 ps at ``u_response.check_rsp[17]``. They hang on one
  leaf of the check stage's gated clock, ``clknet_3_0__leaf_u_response.check_clk``,
  a BUFx12 that drives 13 flops spread over 98 um (x = 32.8 to 131.2 um). The
  tree builder clusters sinks within 20 um, but the check stage's flops are
  spread along the whole response path behind one clock gate. The fix is a
  second leaf buffer for the western flops, made as an ECO on the routed
  database, and it is not made yet.

Open from this run: the clock slew above, the utilization of 51.0% against
54% (the core for 54% is 138.24 x 61.02 um), and the setup margin for the
1.04 GHz ECO.
