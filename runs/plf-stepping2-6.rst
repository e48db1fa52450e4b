plf-stepping2-6: the top's second stepping on the base of run plf-eco-5
=======================================================================

``make stepping2-plf`` on the base of run plf-eco-5 (the final ECO with the
trunk swaps) and the stepping views of runs plf_slice-stepping2-4 and
plf_pruner-stepping2-1, flow of commit 8a6479f. As in run plf-stepping2-5,
the round found only the scan lockup latch under its 5 ps target, with no
cell to swap, and changed nothing::

  Timing ECO: before, worst setup 0.24 ps (1 endpoints under 5.0), worst hold 2.46 ps (2 endpoints under 3.0)
  Timing ECO: 0 cells swapped of 26052 (0.00%), SLVT 288 (1.11%)

Sign-off
--------

``signoff run signoff/plf_stepping2.toml -j 6 --record``::

  SIGNOFF OPEN plf-stepping2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup +0.2 ps at SS at the lockup latch ``scan_lockup_5_5``, hold +2.5 ps
at FF, port skew 35.1, 29.9 and 29.5 ps (SS, TT, FF) against 48.08 ps,
0 cells changed, power 212.0 mW. ``ir`` is open on its two 'tool:' rows
(5.11% and 8.03%, as before).

Own checks
----------

- Flat timing (``make flat-timing-stepping2``): PASS at both corners in
  both modes. SS: setup +5.8 ps (``u_slice2``'s scan output into
  ``scan_lockup_5_5``), hold +18.1 ps. FF: hold +1.8 ps, from
  ``u_slice2`` into ``u_spine.drain_peer_capture[17]``, as in the base.
  The western slices' earlier clock takes setup from the top's paths into
  them: ``xb1_rsp_valid`` into ``u_slice1``'s response clock gate has
  +37.0 ps at SS.
- SLVT (``make check-slvt-stepping2``): PASS, 1.11% at the top, 0.69% in
  the slice, 0.81% in the pruner.
- Spread drop (``make check-ir-stepping2``): PASS, 0.78% (5.4 mV) on VDD
  and 0.68% (4.8 mV) on VSS.
