plf-stepping2-1: the top's timing ECO round at 961.5 ps
=======================================================

The top's round, ``make stepping2-plf`` at commit d1483f7, read the routed
top of run plf-route-7 (its final ECO variant), the parasitics of that
run's sign-off, and the partitions' views of the second stepping (runs
plf_slice-stepping2-1 and plf_pruner-stepping2-1). It found nothing under
its 5 ps setup target and swapped no cell::

  Timing ECO: before, worst setup 15.44 ps (0 endpoints under 5.0), worst hold 2.0 ps
  Timing ECO: after, worst setup 15.44 ps (0 endpoints under 0), worst hold 2.0 ps
  Timing ECO: 0 cells swapped of 26180 (0.00%), SLVT 321 (1.23%)

The port budgets shrink with the period, so the top's paths lose less than
the full 38.5 ps. The stepping's layout differs from the base only inside
the slices (their two swapped cells, merged from the stepping's views), and
the ``[frozen]`` comparison starts from the base's DEF, as for the pruner.

A dry run of the same script on run plf-route-6's layout had swapped 2
cells, and listed two lockup latches borrowing time (slack 0.00 ps at
``scan_lockup_3_5/D``) as endpoints that no swap helps; a latch that
borrows is not a miss, so the count of failing endpoints now starts below
zero.

``signoff run signoff/plf_stepping2.toml -j 4 --record`` at commit
d1483f7 with the stale base rows already removed::

  SIGNOFF FAIL plf-stepping2 (not signed off): 28 passed; failed: ir; open:
  levels; not applicable: antenna, rebuilt, faults, record

``ir`` failed because the base's 'tool:' rows (key ``plf``) do not cover
this configuration. With rows of its own (``plf-stepping2:ir:drop/VDD`` and
``VSS``), ``signoff run ... --only power,ir`` gives ``open: ir``. ``levels``
is open on the slice's port skew row (run plf_slice-stepping2-1). A full
run with the new rows was not made, so the full verdict with them is not
recorded; by the groups it would be OPEN on ``ir`` and ``levels``.

=============================================  ==============  ==============
Figure (signoff)                               Base            Stepping 2
=============================================  ==============  ==============
Period                                         1.000 ns        0.9615 ns
Worst setup, func, SS                          +34.7 ps        +15.4 ps
Worst hold, FF                                 +2.0 ps         +2.0 ps
Cells changed                                  none            none
Static IR drop (sign-off model)                4.99% / 7.85%   5.11% / 8.03%
Static IR drop (own check, pins cut)           0.99% / 0.69%   1.03% / 0.72%
Flat timing, setup SS / hold FF                +24.4 / +0.4    +1.3 / +0.4 ps
SLVT share (own check)                         1.23%           1.23%
Power (workload)                               206.7 mW        212.2 mW
=============================================  ==============  ==============

Flat timing of the stepping (``make flat-timing-stepping2``) passes at both
corners in both modes, with 1.3 ps of setup at the slow corner, and the
SLVT share of every level's stepping passes (0.69%, 0.81%, 1.23%).
