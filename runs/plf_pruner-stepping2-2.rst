plf_pruner-stepping2-2: second stepping on the pruner of run plf_pruner-route-4
===============================================================================

The setup round of the second stepping (``make stepping2-plf_pruner``,
``eco/vt_swap.tcl`` on the base's sign-off parasitics, at 961.5 ps) on the
routed pruner of run plf_pruner-route-4, flow of commit ae927ba. The new
layout has 12.8 ps of setup at 1.0 GHz, so unlike the pruner of run
plf_pruner-route-2 it needs swaps at the stepping's period.

=====================  ======================================================  ================  ==========
Round                  Instances changed                                       Worst setup, SS   SLVT share
=====================  ======================================================  ================  ==========
Base                   \-                                                      -25.7 ps          0.82%
Setup round            5: ``_22414_`` NAND2x1 R to L, ``_30759_`` AO21x2 L to  +12.6 ps          0.84%
                       SL, ``place2920`` and ``place2935`` BUFx2 L to SL,
                       ``_30823_`` AO21x1 L to SL
=====================  ======================================================  ================  ==========

``signoff run signoff/plf_pruner_stepping2.toml -j 4 --record``::

  SIGNOFF FAIL plf_pruner-stepping2 (not signed off): 28 passed; failed: clocks

The only failure is the base's clock slew on the same three register clock
pins (74.58 ps against 60 ps at TT, record of run plf_pruner-route-4),
which a flavour swap of data-path cells does not touch; it now stands in
``signoff/pending`` for the stepping as well. Every other figure passes:

=============================================  ==================
Figure (signoff, 961.5 ps)                     Value
=============================================  ==================
Worst setup, func, SS                          +12.6 ps
Worst hold, func, FF                           +5.1 ps
Port skew, SS                                  40.1 ps (limit 48.08 ps)
Cells changed                                  5 of 24,711 (0.020%)
Power (workload at 961.5 ps)                   76.4 mW
=============================================  ==================
