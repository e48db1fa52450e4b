plf_pruner-stepping2-3: second stepping on the pruner of run plf_pruner-route-7
===============================================================================

The setup round of the second stepping (``make stepping2-plf_pruner``,
``eco/vt_swap.tcl`` on the base's sign-off parasitics, at 961.5 ps) on the
final variant of run plf_pruner-route-7, at commit dc92b71. The base keeps
44.9 ps of setup at 1.0 GHz, so the round had nothing to do::

  Timing ECO: before, worst setup 6.38 ps (0 endpoints under 5.0), worst hold 12.12 ps (0 endpoints under 3.0)
  Timing ECO: 0 cells swapped of 28208 (0.00%), SLVT 210 (0.74%)

=====================  =================  ================  ==========
Round                  Instances changed  Worst setup, SS   SLVT share
=====================  =================  ================  ==========
Base (1.0 GHz)         \-                 +44.9 ps          0.74%
Setup round            0                  +6.4 ps           0.74%
=====================  =================  ================  ==========

``signoff run signoff/plf_pruner_stepping2.toml -j 3 --record``::

  SIGNOFF PASS plf_pruner-stepping2: 29 passed

Setup +6.4 ps and hold +12.7 ps at 961.5 ps, ECO changes 0%, power
76.5 mW.
