plf_slice-route-2: the slice rebuilt from the committed flow
============================================================

This machine's build folder was empty, so the slice was built again to GDS
and its views by ``make views-plf_slice`` from the committed flow of commit
5dc57db (the slice's flow files are those of commit 7b36c98's run
plf_slice-route-1 plus the later changes to the partitions' common
scripts), with 8 threads, beside the pruner's rebuild and the top's
trials. It was then run through ``signoff run signoff/plf_slice.toml``,
which failed only ``record`` against the figures of run plf_slice-route-1
(setup slack 0.0485 ns, recorded 0.00752 ns), and again with ``--record``::

  SIGNOFF OPEN plf_slice-base (not signed off): 26 passed; open: clocks;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The pruner, rebuilt the same way, gave the figures of its recorded run
plf_pruner-route-2 and ``SIGNOFF PASS``.

Global routing ended with no overflow (29.0% used) and setup at +57.1 ps
(slow) and hold at +9.8 ps (fast). Detailed routing took 2 h 26 min on 8
threads; the violations after each pass were::

  13214, 2946, 2373, 214, 59, 26, 2, 2, 0

=============================================  ======================
Figure (signoff)                               Value
=============================================  ======================
Worst setup, func, SS                          +48.5 ps
Worst hold, func                               +5.2 ps
Port skew, SS                                  31.3 ps (limit 50 ps)
Clock slew (TT), worst                         64.9 ps on 1 of 4,713 pins, limit 60 ps
Cell area                                      3,718 um2
Utilization (own check)                        51.3%
SLVT share (own check)                         0.70%
Power (workload)                               30.9 mW
Static IR drop                                 0.25% VDD, 0.24% VSS
Wire length                                    179,137 um
=============================================  ======================

Setup kept 48.5 ps of the 57.1 ps it had at global routing, where run
plf_slice-route-1 lost 36 ps. The one clock pin over the slew limit is
``u_response.main_rsp[10]``, 95.5 um from its leaf buffer on
``clknet_3_4__leaf_u_response.main_clk`` (the gated clock of the response
stage), one of the far flops of run plf_slice-route-1's finding.

A scratch trial of the clock tree stage with a repeater halfway along each
leaf that reaches a register more than 60 um away (five such leaves, 72.4
to 95.5 um, all in the response stage) left the tree's repair at +48.3 ps
setup and +8.3 ps hold (slow). It is not in the committed flow.
