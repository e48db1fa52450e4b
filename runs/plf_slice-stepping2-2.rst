plf_slice-stepping2-2: second stepping on the slice with L leaf repeaters
=========================================================================

This round starts from the slice's final ECO (run plf_slice-eco-3), whose
leaf repeaters are of L flavour, and is otherwise the round of run
plf_slice-stepping2-1: ``make stepping2-plf_slice`` at commit 1e14ce6
(``eco/vt_swap.tcl``), with the base's sign-off parasitics. It made the
same two swaps on the response check path::

  Timing ECO: before, worst setup -13.96 ps (1 endpoints under 5.0), worst hold 4.9 ps
  Timing ECO: _33134_ from OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL, u_response.check_passed$_SDFFE_PN0P_/D -14.0 to 4.2 ps
  Timing ECO: _34270_ from AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_SL, u_response.check_passed$_SDFFE_PN0P_/D 4.2 to 16.6 ps
  Timing ECO: 2 cells swapped of 24618 (0.01%), SLVT 171 (0.69%)

Sign-off
--------

``signoff run signoff/plf_slice_stepping2.toml -j 3 --record``, with the
frozen start now the final ECO's database::

  pass port_skew/func/SS/clk: 0.035553 ns (at most 0.048075), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3254, mean 0.2899; 0 of 1175 port registers over
  SIGNOFF PASS plf_slice-stepping2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run with the port-skew row still in ``signoff/pending`` failed
``clocks`` on that row, since nothing failed under it any more. The row
was removed and the run made again.

=============================================  ==================  ==================
Figure (signoff, 961.5 ps)                     stepping2-1         stepping2-2
=============================================  ==================  ==================
Port skew, SS (limit 48.08 ps)                 49.0 ps             35.6 ps
Worst setup, func, SS                          +16.6 ps            +16.6 ps
Worst hold, FF                                 +4.9 ps             +4.9 ps
Cells changed against the start                2 (0.008%)          2 (0.008%)
SLVT share (round's count)                     0.69%               0.69%
Power (workload)                               31.8 mW             31.8 mW
Verdict                                        OPEN (port skew)    PASS
=============================================  ==================  ==================

Flat timing of the stepping across the levels waits for the top's stepping
on the rebuilt top (run plf-route-8).
