plf-route-7: the top with every lockup latch beside its leaf
============================================================

The top built again by ``make final-plf`` and ``make final-eco-plf
bumps-plf`` on 12 threads, on the views of runs plf_slice-route-3 and
plf_pruner-route-2, with the flow of commit 43c72ff. What changed since run
plf-route-6:

- ``flow/plf/cts_repair.tcl`` (commit fa68f25): every scan lockup latch at
  a partition moves beside its lockup leaf. The tree stage logged
  ``scan_lockup_7_7 takes its clock from the lockup leaf
  clock_lockup_u_pruner_4_out of u_pruner and moves beside it`` and
  ``64 lockup latches on the lockup leaves of the partitions``.
- ``flow/plf/route_gate.tcl``: a first build from the tree stage stopped
  before detailed routing, with hold at -1.2 ps on ``u_slice1/xb_rsp_hdr[39]``
  (and -0.7 ps on ``[68]``) at the fast corner. The flow's repair had ended
  above its 10 ps hold margin, but it keeps 40 ps of setup margin, and the
  incremental route of its 367 hold buffers' nets moved those two inputs
  below zero. The gate now repairs hold once more, to 3 ps and with no setup
  margin, when the worst hold is under 3 ps. The stage stamps count the
  gate at the routing stage, so this build started again at the floorplan.
- ``flow/plf_eco/eco_final.tcl``: a router marker between a signal wire and
  the grid loses the grid vias beside it (below).

The placement of this build differs from run plf-route-6's (the tree
stage's database hash differs from the first build of this session, which
started from the earlier placement), so the figures are not a controlled
comparison with run plf-route-6.

Global routing: no overflow (17.0% used), functional setup +16.3 ps, hold
+9.5 ps at the fast corner in flow mode, so the gate's extra hold repair did
not run. Detailed routing took 1 h 22 min (peak 30.9 GB) and ended clean;
markers after each pass::

  14512, 3567, 2949, 262, 55, 41, 38, 38, 7, 5, 5, 4, 4, 4, 4, 2, 6, 2, 2, 2, 0

The final ECO therefore had nothing to mend::

  Final ECO: 0 router markers
  Final ECO: 0 nets renamed, 0 cells swapped, 0 grid vias removed, 0 nets routed again

The grid-via repair was tried on run plf-route-6's layout, whose one marker
lay between ``net6651`` and the M3 landing of a VSS via stack at (46.05,
6.46) um. It removed the stack's VIA23 and VIA34 there, and ``signoff run
--only routing`` on that layout then found no marker. Rerouting the net
instead, with or without a new global route, with or without the stored
access points, and with the filler cells removed, gave the router 87 to 97
markers in the first fifth of its first pass each time; those runs were
stopped. An unparsed line in the marker report stops the ECO
(``tests/cases/final_eco_unparsed_marker.rpt``, seen to fail with
FLW-0998).

Sign-off
--------

The stale rows of run plf-route-6 (clock slew, slew, hold and the router
marker) were removed after a first run showed nothing under them. Then
``signoff run signoff/plf.toml -j 4 --record``::

  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not
  applicable: frozen, antenna, rebuilt, faults, record

``levels`` passes with both partitions signed off. ``ir`` is open on its two
'tool:' rows, with the project's spread drop check standing in.

=============================================  ==============  ==============
Figure                                         plf-route-6     plf-route-7
=============================================  ==============  ==============
Worst setup, func, SS (signoff)                +17.1 ps        +34.7 ps
Worst hold, FF (signoff)                       -0.96 ps        +2.0 ps
Clock slew (TT), worst pin over 60 ps          373.8 ps        none
Router markers                                 1               0
Static IR drop (sign-off model)                4.99% / 7.85%   4.99% / 7.85%
Static IR drop (own check, pins cut)           0.78% / 0.78%   0.99% / 0.69%
Flat timing, setup SS / hold FF                -3.0 / -1.0 ps  +24.4 / +0.4 ps
SLVT share (own check)                         1.03%           1.23%
Power (workload, signoff)                      \-              206.7 mW
=============================================  ==============  ==============

Own checks on this layout (commit of this record): flat timing PASS at
both corners in both modes (hold +0.4 ps flat at the fast corner, the
smallest margin of the run), channels PASS (6.048 and 11.880 um), SLVT
PASS, shift simulation of the top's nine chains PASS, spread drop PASS with
its three bad inputs failing as they should, clock report written
(``build/checks/clock_report``: top flops 431 to 640 ps at SS). Not rerun
on this layout: the four-state simulations (no RTL or netlist change at the
partitions) and the partitions' shift simulations.

Trial timing at 961.5 ps on the base (``make trial-timing``): slice alone
-13.9 ps (1 endpoint), pruner alone +23.5 ps, flat 4 endpoints in all
(-8.8 ps, one in each slice), the top's own logic +17.1 ps.
