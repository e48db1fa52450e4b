plf-stepping2-8: second stepping on the top of run plf-eco-7
============================================================

The setup round of the second stepping (``make stepping2-plf``,
``eco/vt_swap.tcl`` on the base's sign-off parasitics, at 961.5 ps, with
the partitions' stepping views of runs plf_slice-stepping2-5 and
plf_pruner-stepping2-3) on the top of run plf-eco-7, at commit cff92ec::

  Timing ECO: before, worst setup -23.93 ps (6 endpoints under 5.0), worst hold 3.48 ps (0 endpoints under 3.0)
  Timing ECO: after, worst setup 6.31 ps (0 endpoints under 0), worst hold 3.48 ps (0 endpoints under 0)
  Timing ECO: 4 cells swapped of 27666 (0.01%), SLVT 280 (1.01%)

=====================  ===========================================  ================  ==========
Round                  Instances changed                            Worst setup, SS   SLVT share
=====================  ===========================================  ================  ==========
Base (961.5 ps)        \\-                                           -23.9 ps          1.01%
Setup round            4: ``_22104_`` and ``_25654_`` AND5x1 R to   +6.3 ps           1.01%
                       L, ``_22112_`` AND3x4 R to L, ``hold10616``
                       BUFx2 R to L
=====================  ===========================================  ================  ==========

``signoff run signoff/plf_stepping2.toml -j 6 --record``::

  SIGNOFF FAIL plf-stepping2 (not signed off): 28 passed; failed: levels; open: ir

  fail plf_slice: build/signoff/plf_slice-stepping2/report.json says PASS, but changed since: rtl/top/plf_sequencer.sv

Setup +6.3 ps and hold +3.5 ps at 961.5 ps, ECO changes 0.014%, power
212.6 mW. ``ir`` stays open on its 'tool:' rows (5.13% and 8.07%), and
``levels`` fails for the same reason as in the base (record of run
plf-eco-7): the slice's stepping run had read the RTL before the fourth
mend. Every other check passes.
