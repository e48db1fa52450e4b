plf-route-10: the top rebuilt with a repeatable placement and the port registers balanced against all registers
===============================================================================================================

``make final-eco-plf bumps-plf`` on 12 threads, on the views of runs
plf_slice-eco-4 and plf_pruner-route-2, with the flow of commit 0a23492
(the stage stamps started it again at the floorplan). What changed since
run plf-route-9:

- ``flow/plf/regions.tcl`` and ``flow/plf/scan_chains.tcl`` sorted lists of
  database objects by their handles' text, which holds a memory address, so
  the top's register groups, and with them its placement, changed at each
  build (runs plf-route-7 to -9 each noted a placement unlike the last).
  They now order them by name (``flow/plf/object_order.tcl``). Two builds
  of stages 1 to 4 in scratch flow variants, and then this build, gave the
  same databases::

    2_4_floorplan_pdn     435f5e26adee891de6c1   (the same before the change)
    3_1_place_gp_skip_io  7daf009bc11eb3d83785   (f07b4dbb and 5afb10db in two builds before it)
    3_5_place_dp          fb07da2ede1c2a2e3bca
    4_1_cts               8fe89716385ea6336668

- ``flow/plf/cts_repair.tcl`` balances the port registers against the mean
  of all the top's registers, from which sign-off's port skew counts, and
  no longer against their own mean::

    [INFO FLW-0978] 146 port registers, clocked at 488.1 ps on the mean at the slow corner.
    [INFO FLW-0975] Port registers balanced against the mean of all the top's registers, 474.0 ps.
    [INFO FLW-0980] 91 port registers on leaves of their own.

  (40 on leaves of their own against the port registers' 491.9 ps mean in
  the build before the change.)

The repair's log also shows the slices' flip-flops about 40 to 46 ps after
the top's mean (``u_slice0: ... flip-flops at about 520.4 ps against the
top's 474.0 ps``): the partition balancing adds delay only to a partition
that is early. That offset is what makes the top's hold repair buffer the
crossbar inputs into the slices (record of run plf-stepping2-2).

Global routing: no overflow (16.73% used); setup 0.2 ps at the slow corner
(the borrowing scan lockup latch ``scan_lockup_5_5``), flow-mode hold
+1.2 ps at the fast corner after the flow's repair. Detailed routing took
1 h 18 min (peak 35.3 GB) and ended with no marker; markers after each
pass::

  14357, 3606, 3298, 266, 73, 49, 46, 45, 45, 8, 8, 7, 7, 6, 6, 6, 2, 0

The final ECO and sign-off are in the record of run plf-eco-2.
