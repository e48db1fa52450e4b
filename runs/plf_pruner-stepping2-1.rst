plf_pruner-stepping2-1: timing ECO round at 961.5 ps, no change
===============================================================

The routed pruner of run plf_pruner-route-2 met 961.5 ps alone with 23.5 ps
to spare (run trial-0.9615-4). Its round, ``make stepping2-plf_pruner`` at
commit 43c72ff, found nothing under the 5 ps setup target and swapped no
cell::

  Timing ECO: before, worst setup 23.5 ps (0 endpoints under 5.0), worst hold 2.3 ps
  Timing ECO: after, worst setup 23.5 ps (0 endpoints under 0), worst hold 2.3 ps
  Timing ECO: 0 cells swapped of 24427 (0.00%), SLVT 199 (0.81%)

Its database is therefore the base's own, byte for byte, and the first
sign-off run stopped ``frozen`` with "frozen.start is the final layout
itself". The comparison now starts from the base's DEF, which the check
reads as the same layout (19 of 19 items pass). The round still runs the
flow's final report and GDS, and writes the views of the stepping
(``build/plf_pruner/views-stepping2``) that the top's round reads.

``signoff run signoff/plf_pruner_stepping2.toml --record`` at commit
d1483f7::

  SIGNOFF PASS plf_pruner-stepping2: 29 passed; not applicable: antenna,
  rebuilt, levels, faults, record

=============================================  ==============  ==============
Figure (signoff)                               Base, 1.0 GHz   Stepping 2
=============================================  ==============  ==============
Period                                         1.000 ns        0.9615 ns
Worst setup, func, SS                          +52.2 ps        +23.5 ps
Worst hold, FF                                 +2.3 ps         +2.3 ps
Cells changed                                  none            none
SLVT share (round's count)                     0.81%           0.81% (199 cells)
Power (workload)                               74.5 mW         76.2 mW
=============================================  ==============  ==============
