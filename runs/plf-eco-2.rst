plf-eco-2: the final ECO and sign-off of run plf-route-10
=========================================================

``make final-eco-plf`` on the routed database of run plf-route-10, with the
flow of commit 1dc1036. The first final ECO (commit 0a23492, hold round's
setup floor 45 ps) ended with one hold miss, and sign-off's ``slack``
failed on it::

  Timing ECO: left u_liveness.quiet_met[60]$_SDFFE_PN0P_/D at -1.37 ps, 1 cells that may swap
  fail hold/func/FF: -0.001366 ns (at least 0), u_liveness.count[972]$_SDFFE_PP0P_/QN to u_liveness.quiet_met[60]$_SDFFE_PN0P_/D; 1 of 7754 endpoints miss

The two failing paths start at ``u_liveness.count[972]`` (-1.37 ps) and
``count[971]`` (-0.64 ps) in bank 7 of the liveness monitor, whose gated
clock reaches them at 212 ps at the fast corner, 107 ps before the
capturing register's 319 ps. Every gate of both paths was R already. With
the floor at 40 ps the round ended the same. With the two launching
registers swapped to R by the final ECO's list
(``flow/plf_eco/eco_swaps.txt``) it ended at -1.22 ps (the R flip-flop is
0.15 ps slower there). The list then also swapped the two clock buffers
below bank 7's clock gate to R
(``clkbuf_2_2_0_u_liveness.g_bank[7].bank_clk``,
``clkbuf_4_8__f_u_liveness.g_bank[7].bank_clk``, at least 218 ps of setup
through each), and the rounds ended::

  Final ECO: 0 nets renamed, 4 cells swapped, 0 grid vias removed, 0 nets routed again
  Port skew ECO: before, 142 port registers, slow corner mean latency 422.9 ps, spread 44.6 ps (1 over 38.0), ...
  Port skew ECO: u_sequencer.u_state_gate.u_icg from ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, spread 44.6 to 35.1 ps
  Timing ECO: before, worst setup 0.00 ps (1 endpoints under 0.0), worst hold -5.56 ps (34 endpoints under 3.0)
  Timing ECO: after, worst setup 0.00 ps (0 endpoints under 0), worst hold 2.42 ps (0 endpoints under 0)
  Timing ECO: 36 cells swapped of 27179 (0.13%), SLVT 248 (0.91%)

The port skew round needed one swap, where it needed 18 in run plf-eco-1
(54.1 ps before it then, 44.6 ps now), since the clock tree repair now
balances the port registers against the mean of all registers.

Sign-off
--------

``signoff run signoff/plf.toml -j 12 --record``::

  OPEN  ir           0 of 2 items passed, 730 s
  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==============  ==============
Figure (signoff)                               plf-eco-1       plf-eco-2
=============================================  ==============  ==============
Worst setup, func, SS                          +7.5 ps         0.0 ps (latch)
Worst hold, FF                                 +1.2 ps         +2.4 ps
Port skew, SS / TT / FF (limit 50 ps)          37.5/39.3/41.8  33.9/26.2/26.2
Static IR drop (sign-off model)                4.99% / 7.85%   4.99% / 7.85%
Power (workload)                               207.0 mW        206.9 mW
Cell area                                      3,546 um2       3,530 um2
=============================================  ==============  ==============

The worst setup of 0.0 ps is the scan lockup latch after ``u_slice2``'s
``scan_out[5]``, which borrows (+109.7 ps at TT). ``ir`` is open on its two
'tool:' rows, as in run plf-eco-1.

Own checks
----------

- Flat timing (``make flat-timing``): PASS. Slow corner, func: setup +2.8
  ps (the same latch; the worst clock gate across an edge +13.8 ps,
  ``xb1_req_ready`` into ``u_slice1``'s skid gate), hold +18.1 ps; fast
  corner hold +2.4 ps; budgets counted from 454.9 ps.
- Channels and SLVT (0.91%): PASS (``make check-channels check-slvt-plf``).
- Spread drop (``make check-ir-plf``): PASS, 0.75% (5.3 mV) on VDD and
  0.66% (4.6 mV) on VSS against 2.5%.
- Shift simulation (``make shift``): PASS, 9 chains at the top. Its first
  run failed in the chain trace, "no model of ICGx1_ASAP7_75t_R": the
  port skew round had made one clock gate L, so the top used both flavours,
  and the trace's comment stripper read the ``@(*)`` of the first gate
  model as the start of an attribute that ran to the second model's. The
  stripper now leaves ``@(*)`` alone (``tb/scan/scan_trace.py``).
- Not run on this build: the trial timing at 0.9615 ns (run
  trial-0.9615-6 is on run plf-eco-1's layout) and the clock report.
