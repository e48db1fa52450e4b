plf-route-5: the top rebuilt with the new grid and clock repair
===============================================================

The top was built by ``make place-plf`` and ``make final-eco-plf`` from
synthesis on commit 609a088's flow (the grid, clock repair, register bands
and global-route adjustment of commits 07ce8d0 and after, 12 threads), on
the views of runs plf_slice-route-2 and plf_pruner-route-2 rebuilt on this
machine.

Clock tree
----------

From ``4_1_cts.log``::

  [INFO FLW-0981] Trunk of clk: 10 nets on the double-width rule, 29 long nets of the register tree on the double-spacing rule.
  [INFO FLW-0989] 10 clock leaf repeaters for lockup latches.
  Top registers (3185): late 461.0 to 600.8 ps, mean 495.1; early 239.8 to 346.4 ps, mean 269.6
  [INFO FLW-0986] u_pruner: 2 delay buffers, clock pin at 242.1 ps, flip-flops at about 494.3 ps against the top's 495.1 ps.
  [INFO FLW-0986] u_slice0: 0 delay buffers, clock pin at 262.3 ps, flip-flops at about 508.5 ps against the top's 495.1 ps.
  [INFO FLW-0978] 133 port registers, clocked at 516.2 ps on the mean at the slow corner.
  [INFO FLW-0980] 24 port registers on leaves of their own.

(The message FLW-0981 still says double width; the rule that the script
creates is three times the minimum width, ``create_ndr -width {M6:M7 *3}``.)
The 24 port registers are those of ``u_events0``, ``u_events1``,
``u_events3`` and one of ``u_ahb_slave``, on six new leaves with 0 to 3
delay buffers each.

Global route
------------

No overflow (M2 31.2%, M3 20.2%, M4 24.3%, M5 10.1%, M6 5.2%, M7 9.7%), in
10 min 51 s. The route gate on global-route parasitics::

  Functional mode, corner slow: worst setup 2.3 ps, setup TNS 0.0 ps
  Functional mode, corner fast: worst setup 190.8 ps, setup TNS 0.0 ps
  Flow mode, corner slow: worst hold 20.1 ps
  Flow mode, corner fast: worst hold 10.0 ps

Detailed route
--------------

1 h 44 min on 12 threads, 36 GB at its peak; 335,169 um of wire and 325,870
vias. Markers after each of its 57 passes::

  16033, 4472, 3601, 440, 121, 64, 44, 43, 42, 42, 38, 38, 15, 14, 14, 14,
  5, 4, 4, 4, 4, 2 (10 passes), 1 (13 passes), 2, 2, 2, 2, 1, 1, 1, 2, 2,
  2, 1, 1, 1

From pass 10 on, every marker was a short or a spacing marker on M3
between a signal net and the M3 landing of one of the grid's via stacks
(M2 rails to M7 straps) in the top region (x = 24 to 101 um). The run
ended with one: a spacing marker between ``VSS`` and ``net8782`` at
(45.83, 10.23) um. Run plf-route-4, on the same M7 straps and 8 threads,
ended clean after 21 passes.

Final ECO
---------

``make final-eco-plf`` now routes again the signal nets of the router's
markers (``flow/plf_eco/eco_final.tcl``). On this run it destroyed the
wires of ``net8782`` and ran ``detailed_route`` over the filled layout,
whose first pass found 277 markers at 90% and had not ended after 12
minutes; it was stopped. The layout of this run is therefore the base
variant (``build/plf/results/asap7/plf/base/6_final.*``), with no final
ECO, and the repair of the last marker is open.

Sign-off
--------

``signoff run signoff/plf.toml -D results=build/plf/results/asap7/plf/base
--out build/signoff/plf-route5-base`` (the routed base layout; the bump map
written again by ``make bumps-plf`` from it: 21 pads on each net, 549 and
567 feed points)::

  SIGNOFF FAIL plf-base (not signed off): 23 passed; failed: routing, drc,
  slack, clocks, record; open: ir, levels; not applicable: frozen, antenna,
  rebuilt, faults
  figures: ... synth_cells=20127 ... cell_area_um2=3425.8
  wire_length_um=3.3517e+05 power_mw=206.1 period_ns=1
  setup_slack_ns=0.005251 hold_slack_ns=-0.026685 timed_endpoints=18042

The checks:

- ``slack`` FAIL on hold only, in both modes, all at input ports into the
  top's port registers: -26.7 ps at SS (17 endpoints), -20.3 ps at TT (34),
  -24.4 ps at FF (96, ``link_up[9]`` to ``u_events2.link_up_capture[1]``).
  Sign-off's port budgets count from a reference register that
  ``at_mean_arrival`` picks at each reading of the SDC
  (``u_config_bus.g_partition[3].copy_addr[0]``, clocked at 262 ps at FF),
  and the capture register at FF is clocked at 330 ps. The flow's hold
  repair ran on the SDC as read before the clock repair moved the port
  registers; setup passes at every corner.
- ``clocks`` FAIL only on stale pending rows and slew: port skew passes at
  every corner (the three rows of run plf-route-4 are removed); the lockup
  latches are under the slew limit; two clock pins read 89.4 ps against
  60 ps at TT, the worst ``u_spine.upd_epoch[15]``.
- ``routing`` FAIL: the one marker, ``VSS`` and ``net8782`` at (45.837,
  10.236) um on M3.
- ``ir``: 4.99% on VDD (34.9 mV) and 7.85% on VSS (55.0 mV) against 2.5%,
  at the pruner's node at (353.8, 31.1) um, as run plf-grid-1 estimated for
  this grid (35.9 and 54.9 mV); 8.56% and 12.90% in run plf-route-4.
- ``drc`` FAIL only on the stale pending row of M6.W.3: the trunk at three
  times the minimum width breaks no width rule (177 of 885 windows drawn),
  and the row is removed.
- ``record`` FAIL against run plf-route-4's figures (hold slack, wire
  length); the figures were not recorded, since this run's layout is not
  the final ECO's.
- ``levels`` OPEN while the slice is open.
- Passed: lock, placement, size, structure, design, equiv, parasitics,
  electrical, corners, bench, macros, gatesim, power, rtl, coverage,
  exceptions, constrained, sdc, mutants, goals. Setup slack is +5.3 ps.
