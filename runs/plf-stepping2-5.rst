plf-stepping2-5: the top's second stepping on the base of run plf-eco-4
=======================================================================

``make stepping2-plf`` on the base of run plf-eco-4 and the stepping views
of runs plf_slice-stepping2-4 and plf_pruner-stepping2-1, flow of commit
508d6cd. The round found only the scan lockup latch under its 5 ps
target, with no cell to swap, and changed nothing::

  Timing ECO: before, worst setup 0.24 ps (1 endpoints under 5.0), worst hold 2.46 ps (2 endpoints under 3.0)
  Timing ECO: left scan_lockup_5_5/D at 0.24 ps, 0 cells that may swap
  Timing ECO: 0 cells swapped of 26052 (0.00%), SLVT 280 (1.07%)

Sign-off
--------

``signoff run signoff/plf_stepping2.toml -j 7 --record``::

  SIGNOFF OPEN plf-stepping2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +0.2 ps at SS at the lockup latch ``scan_lockup_5_5`` (+110.7 ps at
TT), hold +2.5 ps at FF, port skew 34.9, 29.8 and 29.5 ps (SS, TT, FF)
against 48.08 ps, 0 cells changed, power 212.0 mW. ``ir`` is open on its
two 'tool:' rows (5.11% and 8.03%, as before).

Own checks
----------

- Flat timing (``make flat-timing-stepping2``): PASS at both corners in
  both modes. SS: setup +5.8 ps, hold +12.4 ps. FF: hold +1.1 ps (the
  same slice input as in the base).
- SLVT (``make check-slvt-stepping2``): PASS, 1.07% at the top.
- Spread drop (``make check-ir-stepping2``): PASS, 0.78% (5.4 mV) on VDD
  and 0.68% (4.8 mV) on VSS.
