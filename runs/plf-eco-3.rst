plf-eco-3: the final ECO and sign-off of run plf-route-11
=========================================================

``make final-eco-plf bumps-plf`` on the routed database of run
plf-route-11, with the flow of commit 508d6cd but for the swap list,
which was then empty (the four swaps of run plf-eco-4 came after this
run). The router left no marker. The port skew round
took one swap and the hold round 129::

  Final ECO: 0 nets renamed, 0 cells swapped, 0 grid vias removed, 0 nets routed again
  Port skew ECO: before, 142 port registers, slow corner mean latency 447.2 ps, spread 41.7 ps (1 over 38.0), ...
  Port skew ECO: clkbuf_leaf_33_u_sequencer.state_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, spread 41.7 to 36.1 ps
  Timing ECO: before, worst setup 17.52 ps (0 endpoints under 0.0), worst hold -13.65 ps (124 endpoints under 3.0)
  Timing ECO: after, worst setup 17.53 ps (0 endpoints under 0), worst hold -7.11 ps (17 endpoints under 0)
  Timing ECO: 129 cells swapped of 26052 (0.50%), SLVT 278 (1.07%)

The rounds work in the flow mode of the constraints, where every input
arrives 10 ps earlier than in the sign-off modes, so the 17 endpoints left
under zero are port registers and slice inputs behind input ports
(``u_events1.hb_peer_capture[2]`` at -7.11 ps, ``u_ahb_slave.request_wdata``,
``u_slice1/pg_req_hdr``), which gain those 10 ps in the sign-off modes;
sign-off's worst hold, +2.5 ps, is on a path inside the liveness monitor. The
hold before the round is worse than in run plf-eco-2 (-5.56 ps, 34
endpoints), since the flow's repair before routing, which aims at 10 ps
on estimated wires, inserted fewer buffers; it cost 129 swaps here against
36.

Sign-off
--------

``signoff run signoff/plf.toml -j 12 --record``::

  OPEN  ir           0 of 2 items passed, 676 s
  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==============  ==============
Figure (signoff)                               plf-eco-2       plf-eco-3
=============================================  ==============  ==============
Worst setup, func, SS                          0.0 ps (latch)  +19.5 ps
Worst hold, func, FF                           +2.4 ps         +2.5 ps
Port skew, SS / TT / FF (limit 50 ps)          33.9/26.2/26.2  34.8/29.8/29.5
Static IR drop (sign-off model)                4.99% / 7.85%   4.99% / 7.85%
Power (workload)                               206.9 mW        206.5 mW
Cell area                                      3,530 um2       3,448 um2
=============================================  ==============  ==============

The worst setup is still the scan lockup latch after ``u_slice2``'s
``scan_out[5]`` (``scan_lockup_5_5``), which no longer borrows at SS. The
worst hold is ``u_liveness.count[109]`` to ``u_liveness.timeout_flag[6]``.
``ir`` is open on its two 'tool:' rows, with the same figures as before.

Own checks
----------

- Channels: PASS, 8 of 8 (``make check-channels``).
- SLVT: PASS, 1.07% of 26,052 cells (``make check-slvt-plf``).
- Spread drop (``make check-ir-plf``): PASS, 0.75% (5.2 mV) on VDD and
  0.66% (4.6 mV) on VSS against 2.5%.
- Shift simulation (``make shift-plf``): PASS, 9 chains.
- Flat timing (``make flat-timing``): FAIL at FF in mode func, 2
  endpoints, both paths from ``u_slice2`` into the top::

    -2.8  u_slice2 > top  u_slice2/u_table.drain_peer[1]$_SDFF_PN0_/QN -> u_spine.drain_peer_capture[13]$_SDFF_PN0_/D
    -0.7  u_slice2 > top  u_slice2/u_table.drain_peer[2]$_SDFF_PN0_/QN -> u_spine.drain_peer_capture[14]$_SDFF_PN0_/D

  The slow corner passes (setup +25.1 ps, hold +12.4 ps). Sign-off,
  which times the slice by its fast view, reads +6.7 and +8.7 ps on these
  two endpoints, so the view is 9.4 ps optimistic here. With the slices'
  flip-flops now clocked closer to the top's, a path from a slice into the
  top has less hold in hand than before, which is the other side of the
  crossbar inputs' gain. The fix is in run plf-eco-4.
- Clock report (``make clock-report``), routed and flat: the top's
  registers at a mean of 448.8 ps at SS, the slices 0 and 1 at +19.3 and
  +19.7 ps, slices 2 and 3 at +0.6 and +1.6 ps, and the pruner at +31.0
  ps (run plf-eco-2: +42.9, +45.0, +35.5, +35.6 and +22.7 ps). The balance
  on placement parasitics had put every partition within 11 ps of the
  top's mean; once routed, the trunk to the west and the pruner's three
  delay buffers come out later than the estimate.
