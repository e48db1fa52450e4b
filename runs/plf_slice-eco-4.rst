plf_slice-eco-4: the slice's final ECO with a hold round
========================================================

Timed flat at the top (run plf-route-8), hold inside slices 0 and 1 read
-2.2 ps at the fast corner (7 endpoints), where the slice alone read
+4.9 ps: the top's tree drives the slice's clock pin, and hold inside a
block reads a few picoseconds worse there than alone. The slice's final
ECO (flow variant ``eco``, ``make views-plf_slice``) therefore gained a hold
round after the leaf repeater swap (commit 918a77c): parasitics extracted
from the ECO's database in a session of their own (``eco/extract.tcl``),
then ``eco/vt_swap.tcl`` with ``PLF_ECO_SIDE=hold`` in each sign-off mode at
the fast corner, target 10 ps, every path through a swapped cell kept at
45 ps of setup or more.

The slice was built again from an empty build folder on a new machine
(``make final-plf_slice``, then ``make views-plf_slice``; detailed routing
2 h 30 min on 12 threads), with the flow of commit 918a77c::

  Leaf repeater flavour: 4 of 4 repeaters swapped
  Timing ECO: before, worst setup 24.54 ps (0 endpoints under 0.0), worst hold 4.94 ps (33 endpoints under 10.0)
  Timing ECO: after, worst setup 24.56 ps (0 endpoints under 0), worst hold 10.09 ps (0 endpoints under 0)
  Timing ECO: 33 cells swapped of 24618 (0.13%), SLVT 169 (0.69%)

That is the functional mode; the shift mode's worst hold was 10.19 ps
already, and it swapped nothing. All 33 swaps are launching scan flops,
``SDFHx1_ASAP7_75t_L`` to ``SDFHx1_ASAP7_75t_R``; the worst hold paths end on
the next flop's scan input, which sign-off times in the functional mode too.
The list is written to ``build/plf_slice/results/asap7/plf_slice/eco/hold_swaps_func.txt``.

Sign-off
--------

``signoff run signoff/plf_slice.toml -j 3``::

  SIGNOFF PASS plf_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  pass port_skew/func/SS/clk: 0.035524 ns (at most 0.05), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3254, mean 0.2899; 0 of 1175 port registers over
  pass hold/func/FF: 0.010093 ns (at least 0), u_north.u_result_fifo.g_slot[4].slot_q[44]$_DFF_P_/QN to u_north.u_result_fifo.g_slot[3].slot_q[15]$_DFF_P_/SI

======================================  ==================  ==================
Figure (signoff, 1.0 GHz)               plf_slice-eco-3     plf_slice-eco-4
======================================  ==================  ==================
Port skew, SS / TT / FF                 35.6 / 27.9 / 23.2  35.5 / 27.9 / 23.1 ps
Worst setup, func, SS                   +24.5 ps            +24.6 ps
Worst hold, FF                          +4.9 ps             +10.1 ps
Power (workload)                        30.94 mW            30.94 mW
Cells changed in the final ECO          4 (flavour only)    37 (flavour only)
======================================  ==================  ==================

The figures were written to ``runs/signoff.csv`` by a second run of the
same configuration with ``--record``.
