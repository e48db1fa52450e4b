plf-eco-5: the final ECO brings the routed partitions' clocks to the top's registers
====================================================================================

``make final-eco-plf`` on the routed database of run plf-route-11, with the
flow of commit 8a6479f.

Cause
-----

The clock tree repair balances each partition against the top's registers
on placement parasitics. Routed and timed flat (``make clock-report`` on
run plf-eco-4), the flip-flops of ``u_slice0`` and ``u_slice1`` were clocked
19 ps after the top's registers at SS and 17 ps at FF, and the pruner's
31 and 10 ps. The port budgets count from the top's registers, so the north
request headers into the two western slices had the least hold at FF in
the flat timing (+1.1 ps at ``pg1_req_hdr[50]`` into ``u_slice1``'s
ingress skid register). The hold round could not help, since the top's
cells on those paths are R already::

  Timing ECO: left u_slice1/pg_req_hdr[50] at 2.15 ps, 0 cells that may swap

Fix
---

``flow/plf_eco/eco_swaps.txt`` gives eight trunk buffers the SL flavour:
the west branch (``clock_trunk_west``), the leaves of ``u_slice0`` and
``u_slice1``, and the pruner's branch, leaf and three delay buffers. A
swap keeps the footprint and every wire, so the parasitics stay valid. The
flat timing with the swaps applied by ``replace_cell`` in a session of sta
(not committed) on run plf-eco-4's netlists and parasitics gave the
figures listed in the file, and the first of them was the reason to take
the pruner's branch and leaf as well as its delay buffers: with the delay
buffers alone the pruner's input hold at FF rose to 5.7 ps, with all five
to 9.0 ps.

The final ECO then ran as before::

  Final ECO: 0 nets renamed, 12 cells swapped, 0 grid vias removed, 0 nets routed again
  Port skew ECO: clkbuf_leaf_33_u_sequencer.state_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, spread 41.9 to 36.4 ps
  Timing ECO: before, worst setup 17.52 ps (0 endpoints under 0.0), worst hold -13.65 ps (92 endpoints under 3.0)
  Timing ECO: 97 cells swapped of 26052 (0.37%), SLVT 288 (1.11%)

The hold round found 92 endpoints under its 3 ps target, against 124 in
run plf-eco-4, and swapped 97 cells instead of 129.

Sign-off
--------

``signoff run signoff/plf.toml -j 8 --record``::

  OPEN  ir           0 of 2 items passed, 806 s
  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==============  ==============
Figure (signoff)                               plf-eco-4       plf-eco-5
=============================================  ==============  ==============
Worst setup, func, SS                          +19.5 ps        +19.5 ps
Worst hold, FF                                 +2.5 ps         +2.5 ps
Port skew, SS / TT / FF (limit 50 ps)          34.9/29.8/29.5  35.1/29.9/29.5
Static IR drop (sign-off model)                4.99% / 7.85%   4.99% / 7.85%
Power (workload)                               206.6 mW        206.6 mW
Cell area                                      3,448 um2       3,448 um2
=============================================  ==============  ==============

Sign-off times the top through the partitions' views, and its worst paths
are the top's own (the scan lockup latch ``scan_lockup_5_5`` for setup,
``u_liveness.count[109]`` to ``u_liveness.timeout_flag[6]`` for hold), so
its figures do not move. ``ir`` is open on its two 'tool:' rows.

Own checks
----------

Flat timing (``make flat-timing``), slacks in ps:

=========================================  =============  =============
Figure                                     plf-eco-4      plf-eco-5
=========================================  =============  =============
Worst setup, SS (all levels)               +25.1          +25.1
Worst hold, SS                             +12.4          +18.1
Worst hold, FF                             +1.1           +1.8
Hold at FF, top into u_slice0 / u_slice1   +1.4 / +1.1    +6.7 / +5.9
Hold at FF, top into u_pruner              +3.8           +4.1
=========================================  =============  =============

The worst hold at FF is now ``u_slice2``'s ``u_table.drain_peer[5]`` into
``u_spine.drain_peer_capture[17]`` (+1.8 ps). Slice 2 was not moved, since
its clock is within 1 ps of the top's registers at both corners, and the
setup of its scan output into ``scan_lockup_5_5`` has only +5.8 ps at the
second stepping's period.

Clock report (``make clock-report``), mean arrival at the flip-flops
against the top's registers, in ps:

=========  =================  =================
Group      SS, before/after   FF, before/after
=========  =================  =================
u_pruner   +31.1 / +12.1      +9.6 / +4.6
u_slice0   +19.4 / +0.8       +16.7 / +10.5
u_slice1   +19.8 / +1.1       +17.3 / +10.9
u_slice2   +0.7 / +0.7        +0.9 / +1.0
u_slice3   +1.7 / +1.7        +1.9 / +2.0
=========  =================  =================

SLVT: 1.11% (288 cells of 26,052). Channels: 8 of 8. Spread drop: 0.75%
(5.2 mV) and 0.66% (4.6 mV). Shift simulation: PASS, 9 chains.
