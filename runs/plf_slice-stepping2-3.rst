plf_slice-stepping2-3: second stepping on the slice with the hold round
=======================================================================

The round of run plf_slice-stepping2-2 (``make stepping2-plf_slice``,
``eco/vt_swap.tcl``, the base's sign-off parasitics), on the final ECO of
run plf_slice-eco-4, whose hold round swapped 33 launching scan flops from
L to R. Flow of commit 918a77c. It made the same two swaps on the response
check path::

  Timing ECO: before, worst setup -13.94 ps (1 endpoints under 5.0), worst hold 10.09 ps (0 endpoints under 3.0)
  Timing ECO: after, worst setup 16.60 ps (0 endpoints under 0), worst hold 10.09 ps (0 endpoints under 0)
  Timing ECO: 2 cells swapped of 24618 (0.01%), SLVT 171 (0.69%)

Sign-off
--------

``signoff run signoff/plf_slice_stepping2.toml -j 3 --record``::

  SIGNOFF PASS plf_slice-stepping2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pass port_skew/func/SS/clk: 0.035524 ns (at most 0.048075), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3254, mean 0.2899; 0 of 1175 port registers over

=============================================  ==================  ==================
Figure (signoff, 961.5 ps)                     stepping2-2         stepping2-3
=============================================  ==================  ==================
Port skew, SS (limit 48.08 ps)                 35.6 ps             35.5 ps
Worst setup, func, SS                          +16.6 ps            +16.6 ps
Worst hold, FF                                 +4.9 ps             +10.1 ps
Cells changed against the start                2 (0.008%)          2 (0.008%)
Power (workload)                               31.8 mW             31.8 mW
Verdict                                        PASS                PASS
=============================================  ==================  ==================
