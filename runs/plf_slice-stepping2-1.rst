plf_slice-stepping2-1: first timing ECO round at 961.5 ps
=========================================================

The second stepping runs the fabric clock at 961.5 ps (1.04 GHz). Timed
alone at that period on its routed base (run plf_slice-route-3), the slice
missed setup on one endpoint by 13.9 ps (run trial-0.9615-4). This round,
``make stepping2-plf_slice`` at commit d1483f7 (``eco/vt_swap.tcl``; the
round itself ran at commit 43c72ff, whose script differs only in its
messages), reads the base's routed database and its sign-off parasitics,
and swaps the threshold voltage of cells on the failing path, one cell a
step, the one that gains the most, while the worst hold at the fast corner
stays at its base figure::

  Timing ECO: before, worst setup -13.9 ps (1 endpoints under 5.0), worst hold 4.9 ps
  Timing ECO: _33134_ from OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_SL, u_response.check_passed$_SDFFE_PN0P_/D -13.9 to 4.2 ps
  Timing ECO: _34270_ from AND4x1_ASAP7_75t_L to AND4x1_ASAP7_75t_SL, u_response.check_passed$_SDFFE_PN0P_/D 4.2 to 16.6 ps
  Timing ECO: after, worst setup 16.6 ps (0 endpoints under 0), worst hold 4.9 ps
  Timing ECO: 2 cells swapped of 24618 (0.01%), SLVT 171 (0.69%)

The path runs from ``u_response.main_rsp[3]`` through the response check's
OR and AND trees to ``u_response.check_passed``. A swap keeps the cell's
footprint and pins, so no cell moved and no wire changed, and the base's
parasitics still hold.

OpenROAD's ``repair_timing -sequence vt_swap`` crashed on the first swap
(signal 11 in ``grt::GlobalRouter::addDirtyNet``, from
``dbInst::swapMaster``), with and without routing layers set, on a database
loaded without a global route. The round therefore makes its own swaps.

Sign-off
--------

``signoff run signoff/plf_slice_stepping2.toml --record``::

  SIGNOFF OPEN plf_slice-stepping2 (not signed off): 28 passed; open: clocks;
  not applicable: antenna, rebuilt, levels, faults, record

The first run failed ``power`` too, because the workload ran the clock at
1 ns; the configuration now passes the bench ``+period_ns=0.9615``.
``frozen`` passed on all 19 items (ports, logic, clock tree, placement,
pins, pin order, outline and layers M1 to M6 with their vias), and so did
``equiv``.

The open item is port skew, 1 ps over a limit that shrinks with the
period::

  fail port_skew/func/SS/clk: 0.049036 ns (at most 0.048075), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3389, mean 0.2899

That register takes its clock through the base's leaf repeater
``clock_leaf_repeater_3``, a BUFx4 of R flavour (74.9 ps at SS), and the
base passes at 49.0 of 50 ps. The clock tree is frozen for the stepping, so
the repeater cannot take the L flavour in an ECO. The base's repeater
setting (``PLF_LEAF_REPEATER``) is where it can be mended, at the next build
of the base.

=============================================  ==============  ==============
Figure (signoff)                               Base, 1.0 GHz   Stepping 2
=============================================  ==============  ==============
Period                                         1.000 ns        0.9615 ns
Worst setup, func, SS                          +24.6 ps        +16.6 ps
Worst hold, FF                                 +4.9 ps         +4.9 ps
Port skew, SS (limit)                          49.0 ps (50)    49.0 ps (48.1)
Cells changed                                  none            2 of 24,618 (0.008%)
SLVT share (round's count)                     0.69%           0.69% (171 cells)
Power (workload)                               30.9 mW         31.8 mW
=============================================  ==============  ==============

Not run on this round: flat timing of the stepping across the levels (it
needs the top's stepping).
