plf_slice-route-5: the slice laid out again after the RTL mends
===============================================================

The RTL mends of commit 251c2ee change the slice's netlist (the IN_USE
decrement of a POISON free now comes from the per-entry free terms), so the
slice was built again from synthesis by ``make views-plf_slice`` at that
commit, on 12 threads, with the flow, floorplan and outline of run
plf_slice-route-3. The final ECO (clock leaf repeaters to the L flavour and
the hold round at 10 ps) ran as before: 2 repeaters swapped, 48 hold swaps
in the functional mode and none in shift.

Synthesis gave 21,952 cells (21,922 before). Setup and hold on the flow's
own reports, in ps:

=========================  ============  ============
Stage                      Setup, SS     Hold, FF
=========================  ============  ============
Clock tree                 +52.3         +9.8
Global route               +40.5         +10.0
Final ECO                  +17.6         +10.0
=========================  ============  ============

Global routing had no overflow. Detailed routing took 2 h 21 min on 12
threads (beside the pruner's routing on 8), 15.6 GB at peak; the markers
after each pass::

  13414, 3021, 2362, 107, 17, 5, 5, 5, 5, 0

``signoff run signoff/plf_slice.toml -j 6 --record``::

  SIGNOFF PASS plf_slice-base: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

=============================================  ======================
Figure (signoff)                               Value
=============================================  ======================
Worst setup, func, SS                          +17.6 ps
Worst hold, func, FF                           +10.0 ps
Worst setup and hold, shift                    +5,458 ps, +10.0 ps
Clock latency, skew, port skew (SS)            286 ps, 90 ps, 33.2 ps
Clock slew, worst (TT)                         35.7 ps
Placed cells, cell area                        24,529, 3,717 um2
Utilization (own check)                        51.3%, FAIL against 54% (pending row)
SLVT share (own check)                         0.73%
Power (workload)                               30.9 mW
Static IR drop                                 0.25%
Wire length                                    179,434 um
Mutants, coverage                              30 of 30, 100% lines and branches
=============================================  ======================

The shift simulation of its eight chains passes (``make shift-plf_slice``).
Setup fell from +24.6 ps in run plf_slice-route-3 to +17.6 ps with the
new netlist's placement, and the port skew improved from 49.0 to 33.2 ps.

Sign-off on the RTL of the fourth mend
--------------------------------------

The slice's sign-off reads the whole design's RTL (its bench and mutants),
so the top's sequencer mend of commit c7bbd24 made its record stale for the
top's ``levels`` check (record of run plf-eco-7), although the slice's
layout does not contain the sequencer. ``signoff run signoff/plf_slice.toml
-j 4 --record`` on the same layout at commit cff92ec::

  SIGNOFF PASS plf_slice-base: 27 passed

``signoff run signoff/plf.toml --only levels`` then passed (2 of 2 items,
a partial run, so the top's recorded verdict stays that of run plf-eco-7).
