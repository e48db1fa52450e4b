plf-stepping2-4: the top's second stepping on the base of run plf-eco-2
=======================================================================

``make stepping2-plf`` on the base of run plf-eco-2 and the stepping views
of runs plf_slice-stepping2-4 and plf_pruner-stepping2-1, flow of commit
1dc1036. The round found only the borrowing scan lockup latch under its
5 ps target, with no cell to swap, and changed nothing::

  Timing ECO: before, worst setup 0.00 ps (1 endpoints under 5.0), worst hold 2.42 ps (2 endpoints under 3.0)
  Timing ECO: left scan_lockup_5_5/D at 0.00 ps, 0 cells that may swap
  Timing ECO: 0 cells swapped of 27179 (0.00%), SLVT 248 (0.91%)

Sign-off
--------

``signoff run signoff/plf_stepping2.toml -j 12 --record``::

  OPEN  ir           0 of 2 items passed, 738 s
  SIGNOFF OPEN plf-stepping2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup 0.0 ps at SS (the latch; +90.4 ps at TT), hold +2.4 ps at FF, port
skew 33.9, 26.2 and 26.2 ps (SS, TT, FF) against 48.08 ps, 0 cells changed,
power 212.4 mW. ``ir`` is open on its two 'tool:' rows (5.11% and 8.03%).

Own checks
----------

- SLVT (``make check-slvt-stepping2``): PASS, 0.91% at the top.
- Spread drop (``make check-ir-stepping2``): PASS, 0.78% (5.4 mV) on VDD
  and 0.68% (4.8 mV) on VSS.
- Flat timing (``make flat-timing-stepping2``): FAIL at SS in mode func,
  1 endpoint of 58,739, -6.6 ps: ``ahb_hsel`` to ``u_ahb_slave.ready`` in
  the top's own logic. The fast corner and the shift mode pass (hold
  +2.4 ps); every path across a partition's edge passes (the worst clock
  gate +16.6 ps). The flat check counts every port's budget from the mean
  clock arrival of all registers, the partitions' included (454.9 ps, the
  reference register ``u_slice3/u_config.status[0]`` at 484.2 ps), while
  this port's registers are the top's own, whose mean sign-off counts from
  (421.9 ps), so the flat reading is about 33 ps pessimistic for this port;
  sign-off passes the path. The check's single reference suits the
  crossbar inputs, whose port registers are inside the slices, and not the
  AHB-Lite ports. It stays a listed miss of the own check: the fix is a
  reference for each port from its own port registers in
  ``scripts/flat_timing.tcl``, not made.

  Made since: the flat check counts the top's port budgets from the mean
  of the top's own registers, as sign-off does. Run again on this
  stepping's files, it passes at both corners in both modes (setup 0.0 ps
  at the borrowing latch, hold +2.4 ps; run trial-0.9615-7).
