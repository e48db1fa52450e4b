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

Sign-off after the slice's stepping sign-off on the present RTL
---------------------------------------------------------------

``signoff run signoff/plf_stepping2.toml -j 6 --record`` on the same
databases at commit 07e3093, after the slice's stepping sign-off had been
run again on the present RTL (record of run plf_slice-stepping2-5)::

  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 5.1277 % (at most 2.5), 35.9 mV at u_pruner (353.796, 31.137) [open: tool: ...]
          fail drop/VSS: 8.069 % (at most 2.5), 56.5 mV at u_pruner (353.781, 30.753) [open: tool: ...]
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF OPEN plf-stepping2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` are the same as the first run's
(setup +6.3 ps, hold +3.5 ps, power 212.6 mW, 0.014% of cells changed).
Only the two 'tool:' rows of ``ir`` stay open.

Own checks on these databases at the same commit:

- ``make check-ir-stepping2`` (partition pins cut into 1.8 um pieces):
  VDD 1.35% (9.4 mV), VSS 0.86% (6.0 mV), against 2.5%.
- ``make flat-timing-stepping2``: PASS. Functional mode, 961.5 ps: setup
  +8.4 ps and hold +27.1 ps at SS, setup +176.7 ps and hold +3.0 ps at FF;
  shift mode hold +27.1 ps at SS and +3.0 ps at FF.
- ``make check-slvt-stepping2``: SLVT 1.01% of 27,666 cells at the top
  (slice 0.74%, pruner 0.74%).
- ``make views-stepping2-plf``: LEF, GDS, netlist, SPEF, a Liberty view of
  each corner (each written with only that corner loaded: worst setup and
  hold +7.0 and +27.9 ps slow, +120.0 and +12.9 ps typical, +178.3 and
  +3.5 ps fast) and the functional and shift constraints (clk at 961.5 ps),
  in ``build/plf/views-stepping2``.
