plf-eco-4: the final ECO of run plf-route-11 with the flat-timing hold swaps
============================================================================

``make final-eco-plf`` on the routed database of run plf-route-11, with the
flow of commit 508d6cd. Run plf-eco-3 had failed the flat timing at FF on
two paths from ``u_slice2`` into ``u_spine.drain_peer_capture[13]`` and
``[14]`` (-2.8 and -0.7 ps). The only top cell on each path is an AND2x2
that is R already, and both capturing registers are clocked about 60 ps
after the top's mean at FF. A session of sta on the top with the
partitions' views (not committed; it read sign-off's netlist and
parasitics and applied the swaps with ``replace_cell``) gave, for the
swaps now in ``flow/plf_eco/eco_swaps.txt``::

  endpoint                          hold at FF, before / after   setup at SS after
  u_spine.drain_peer_capture[13]    +6.70 / +12.49 ps            +339.3 ps
  u_spine.drain_peer_capture[14]    +8.69 / +14.03 ps            +355.2 ps
  top's worst hold (FF)             +2.46 / +2.44 ps
  top's worst setup (SS)            +19.49 / +19.49 ps

The clock leaves alone gained 2.7 ps, not enough, and the R flavour of the
two registers, whose hold time is shorter, gave the rest. The rounds then
ended as in run plf-eco-3::

  Final ECO: 0 nets renamed, 4 cells swapped, 0 grid vias removed, 0 nets routed again
  Port skew ECO: clkbuf_leaf_33_u_sequencer.state_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, spread 41.7 to 36.1 ps
  Timing ECO: after, worst setup 17.53 ps (0 endpoints under 0), worst hold -7.13 ps (17 endpoints under 0)
  Timing ECO: 129 cells swapped of 26052 (0.50%), SLVT 280 (1.07%)

(The 17 endpoints under zero are in the flow mode, whose inputs arrive
10 ps early; see run plf-eco-3.)

Sign-off
--------

``signoff run signoff/plf.toml -j 8 --record``::

  OPEN  ir           0 of 2 items passed, 751 s
  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

=============================================  ==============  ==============
Figure (signoff)                               plf-eco-2       plf-eco-4
=============================================  ==============  ==============
Worst setup, func, SS                          0.0 ps (latch)  +19.5 ps
Worst hold, FF                                 +2.4 ps         +2.5 ps
Port skew, SS / TT / FF (limit 50 ps)          33.9/26.2/26.2  34.9/29.8/29.5
Static IR drop (sign-off model)                4.99% / 7.85%   4.99% / 7.85%
Power (workload)                               206.9 mW        206.6 mW
Cell area                                      3,530 um2       3,448 um2
=============================================  ==============  ==============

The worst setup is the scan lockup latch ``scan_lockup_5_5`` after
``u_slice2``'s ``scan_out[5]``, which no longer borrows at SS (+130.0 ps
at TT). The worst hold is ``u_liveness.count[109]`` to
``u_liveness.timeout_flag[6]``. ``ir`` is open on its two 'tool:' rows.

Own checks
----------

- Flat timing (``make flat-timing``): PASS at both corners in both modes.
  SS: setup +25.1 ps, hold +12.4 ps. FF: hold +1.1 ps, at the north
  request header into ``u_slice1``'s ingress skid register
  (``pg1_req_hdr[50]``), a port input that passes through the top; the
  top's own logic +1.7 ps.
- SLVT (``make check-slvt-plf``): PASS, 1.07% (280 cells of 26,052).
- Channels: PASS, 8 of 8. Spread drop: PASS, 0.75% (5.2 mV) and 0.66%
  (4.6 mV). Shift simulation: PASS, 9 chains. The same as on run
  plf-eco-3's layout.
- Clock report: within 0.1 ps of run plf-eco-3's (run trial-0.9615-8).
  Trial timing was run on run plf-eco-3's files only.
