plf_pruner-route-2: the pruner signed off
=========================================

The pruner was built from synthesis to GDS and its abstract views by
``make views-plf_pruner`` on commit 7b36c98: the 52.92 um strip of run
plf_pruner-route-1, with slew repaired at a 30% margin. ``signoff run
signoff/plf_pruner.toml --record`` then gave::

  SIGNOFF PASS plf_pruner-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first sign-off run on the same layout failed on two configuration faults,
which were fixed before the passing run. The design file named every macro
wrapper of ``rtl/lib``, so ``design`` asked for the slice's macros too. It now
names only the pruner's wrappers, and the bench files carry the rest.
``structure`` found the epoch bits of the spine's update word unread. The
pruner takes the whole update word, like every partition, and needs only the
dead bit, so the input is listed under ``[[allow]]`` with that reason.

.. image:: ../doc/images/plf_pruner_6_final.png

=============================================  ======================
Figure (signoff)                               Value
=============================================  ======================
Worst setup, func, SS                          +52.2 ps
Worst hold, func, FF                           +2.3 ps
Worst setup and hold, shift                    +5,356 ps, +2.3 ps
Clock latency, skew, port skew (SS)            302 ps, 69 ps, 41 ps
Clock slew                                     39.9 ps
Placed cells, cell area                        24,427, 3,601 um2
Utilization (own check)                        31.1%
SLVT share (own check)                         0.81%
Power (workload)                               74.5 mW, 63.9 mW of it in macros
Static IR drop                                 0.45%
Router violations                              0
Wire length                                    322,566 um
=============================================  ======================

The detailed router took 84 minutes on 8 threads, on a machine that also ran
other work, and went from 13,521 violations after its first pass to none.
Setup at the slow corner read +60.3 ps in the flow's own report and +52.2 ps
in sign-off, and hold at the fast corner +2.3 ps in both.

Open from this run: the utilization is 31.1% against the specification's
48%. The core that gives 48% with this cell area is 450.5 x 32.2 um, the
strip that did not route in run plf_pruner-route-1. The macro power is what
the SRAMs' Liberty states, so power and drop are estimates.
