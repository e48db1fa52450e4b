plf-stepping2-3: the top's second stepping on the slice views of run plf_slice-stepping2-4
==========================================================================================

The top's round (``make stepping2-plf``, ``eco/vt_swap.tcl``) on the base
of run plf-eco-1, as in run plf-stepping2-2, now on the stepping views of
run plf_slice-stepping2-4, whose flat-timing gain round sped up the two
clock gate enables that the flat timing of run plf-stepping2-2 failed.
Flow of commit a4a40f5; the pruner's stepping is run plf_pruner-stepping2-1
(sign-off repeated on this build, same figures).

The round made the same two swaps as before::

  Timing ECO: _36195_ from AND4x1_ASAP7_75t_R to AND4x1_ASAP7_75t_L, u_liveness.g_bank[6].u_gate.u_icg/ENA setup -10.3 to 17.0 ps
  Timing ECO: _36213_ from AND5x1_ASAP7_75t_R to AND5x1_ASAP7_75t_L, u_liveness.g_bank[0].u_gate.u_icg/ENA setup -0.4 to 20.2 ps
  Timing ECO: after, worst setup 0.00 ps (0 endpoints under 0), worst hold 1.24 ps (0 endpoints under 0)
  Timing ECO: 2 cells swapped of 27450 (0.01%), SLVT 245 (0.89%)

Sign-off
--------

``signoff run signoff/plf_stepping2.toml -j 12 --record``::

  OPEN  ir           0 of 2 items passed, 607 s
          fail drop/VDD: 5.105 % (at most 2.5), 35.7 mV at u_pruner (353.796, 31.137) [open: tool: ...]
          fail drop/VSS: 8.0334 % (at most 2.5), 56.2 mV at u_pruner (353.781, 30.753) [open: tool: ...]
  PASS  levels       2 of 2 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN plf-stepping2 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Every check but ``ir`` passes, and ``ir`` is open on its two 'tool:' rows
alone (the model of a hardened partition's supply pins, as in the base).

=============================================  ==============  ==============
Figure (signoff)                               stepping2-2     stepping2-3
=============================================  ==============  ==============
Worst setup, func, SS                          0.0 ps          0.0 ps
Worst hold, FF                                 +1.2 ps         +1.2 ps
Port skew, SS / TT / FF (limit 48.08 ps)       37.5/39.3/41.8  37.5/39.3/41.8
Cells changed                                  2 (0.007%)      2 (0.007%)
Static IR drop (sign-off model)                5.11% / 8.03%   5.11% / 8.03%
Power (workload)                               212.5 mW        212.5 mW
=============================================  ==============  ==============

The worst setup of 0.0 ps is the scan lockup latch after ``u_slice2``'s
``scan_out[5]``, which borrows, as in run plf-stepping2-2.

Own checks
----------

- Flat timing (``make flat-timing-stepping2``): PASS at both corners in
  both modes, 58,738 endpoints. Setup at SS in mode func 0.0 ps (the same
  borrowing latch), hold +1.0 ps at FF. The three enables of run
  plf-stepping2-2 now read::

      +6.7  top > u_slice1         xb1_req_ready -> u_slice1/u_egress.u_skid_gate.u_icg/ENA   (was -19.2)
      +9.6  top > u_slice3         xb3_rsp_valid -> u_slice3/u_response.u_main_gate.u_icg/ENA (was -3.7)
     +16.7  top > u_slice2         xb2_req_ready -> u_slice2/u_egress.u_skid_gate.u_icg/ENA   (was -9.1)

  Each gained what the slice's round measured on its own timing (25.9 ps
  flat against 25.8 ps, 13.3 ps against 13.3 ps). The worst slice is now
  ``u_slice1`` at +6.7 ps; the slices read +21.8, +6.7, +16.7 and +9.6 ps.
- SLVT share (``make check-slvt-stepping2``): PASS, 0.69% slice, 0.81%
  pruner, 0.89% top.
- Spread drop (``make check-ir-stepping2``): PASS, 0.90% (6.3 mV) on VDD
  and 0.73% (5.1 mV) on VSS against 2.5%.

What stays as it was: the budget's reference and the view's single setup
value (record of run plf-stepping2-2) still make the top's sign-off read
these paths more kindly than the flat timing does. The gains file fixes
the three endpoints that the flat timing named; a later change that moves
another path across a partition's edge needs the flat timing again, and a
new line in the gains file if it fails.
