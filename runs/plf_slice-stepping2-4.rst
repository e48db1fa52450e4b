plf_slice-stepping2-4: second stepping on the slice with the flat-timing gains
==============================================================================

The round of run plf_slice-stepping2-3 (``make stepping2-plf_slice``,
``eco/vt_swap.tcl``, the base's sign-off parasitics, on the final ECO of run
plf_slice-eco-4), now followed by the flat-timing gain round
(``eco/flat_gain.tcl``) with ``eco/stepping2_gains_plf_slice.txt``. Flow of
commit a4a40f5.

Why: the flat timing of run plf-stepping2-2 failed at three clock gate
enables inside the slices, fed from the top's crossbar inputs (-19.2 ps at
``u_slice1``'s egress skid gate, -9.1 ps at ``u_slice2``'s, -3.7 ps at
``u_slice3``'s response gate). The slice's round times those paths against
its port budget and the top's round through the slice's view, so neither
saw them (record of run plf-stepping2-2). The gains file asks each enable for
its worst flat miss plus the rounds' 5 ps target: 24.2 and 8.7 ps.

The setup round made the same two swaps as before. The gain round then
swapped only cells that drive nothing but the next pin of the enable's path,
so no other endpoint's setup or hold moves::

  Flat gain round: u_egress.u_skid_gate.u_icg/ENA at 80.8 ps, goal 105.0 ps (gain 24.2), 2 cells in its own chain: _31528_ _31527_
  Flat gain round: _31527_ from OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L, u_egress.u_skid_gate.u_icg/ENA 80.8 to 94.5 ps
  Flat gain round: _31528_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, u_egress.u_skid_gate.u_icg/ENA 94.5 to 106.7 ps
  Flat gain round: u_egress.u_skid_gate.u_icg/ENA met, 25.8 ps of the 24.2 ps gain
  Flat gain round: u_response.u_main_gate.u_icg/ENA at 79.0 ps, goal 87.7 ps (gain 8.7), 1 cells in its own chain: _31646_
  Flat gain round: _31646_ from AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L, u_response.u_main_gate.u_icg/ENA 79.0 to 92.3 ps
  Flat gain round: u_response.u_main_gate.u_icg/ENA met, 13.3 ps of the 8.7 ps gain
  Flat gain round: after, worst setup 16.60 ps, worst hold 10.09 ps (floor 3.00), 3 cells swapped

In the slow view of the stepping (``plf_slice_slow.lib``), the setup on
``xb_req_ready`` against the slice's clock pin went from 89.8 / 126.3 ps
(rise / fall) to 90.0 / 101.6 ps, and the hold that the view asks at the
pin stayed at 149.3 / 131.8 ps (149.4 / 131.9 ps before).

The round is seen to fail on four bad gains files (an unparsed line, a pin
that the slice lacks, a file with no endpoint, a missing file), each before
any swap: ``make flat-gain-bad-inputs``, 4 passed.

Sign-off
--------

``signoff run signoff/plf_slice_stepping2.toml -j 8 --record``::

  SIGNOFF PASS plf_slice-stepping2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pass port_skew/func/SS/clk: 0.035524 ns (at most 0.048075), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3254, mean 0.2899; 0 of 1175 port registers over

=============================================  ==================  ==================
Figure (signoff, 961.5 ps)                     stepping2-3         stepping2-4
=============================================  ==================  ==================
Port skew, SS / TT / FF (limit 48.08 ps)       35.5 ps (SS)        35.5 / 27.9 / 23.1 ps
Worst setup, func, SS                          +16.6 ps            +16.6 ps
Worst hold, FF                                 +10.1 ps            +10.1 ps
Cells changed against the start                2 (0.008%)          5 (0.020%)
SLVT share                                     0.69%               0.69% (the new swaps are to L)
Power (workload)                               31.8 mW             31.8 mW
Verdict                                        PASS                PASS
=============================================  ==================  ==================

The flat timing with these views and the top's round is in the record of
run plf-stepping2-3.
