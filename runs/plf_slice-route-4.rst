plf_slice-route-4: the slice on a core for 54%
==============================================

A trial of the next floorplan of the slice, in a second checkout of commit
0156b52 with its own build folder, on 12 threads (``make views-plf_slice``
from synthesis). The only change was the outline in
``flow/plf_slice/config.mk``, which the utilization check of run
plf_slice-route-3 had asked for (51.4% against 54% +- 2 points)::

  export DIE_AREA = 0 0 140.4 66.42        (was 0 0 140.4 68.58)
  export CORE_AREA = 1.08 1.62 139.32 64.80 (was 1.08 1.62 139.32 66.96)

The core keeps the slices' pitch along the top's row and its north edge
on a multiple of the row height and the M4 pitch (64.80 um), so the
macros still stand flush with it with their pins on track. It is
138.24 x 63.18 um (234 rows, 8,734 um2), against 138.24 x 65.34 um.

Results
-------

========================================  ==================  ==================
Figure                                    plf_slice-route-3   plf_slice-route-4
========================================  ==================  ==================
Hold buffers at the clock tree stage      1,854               1,560
Global route overflow (usage)             0 (29.1%)           0 (31.2%)
Setup at global route, SS                 +44.1 ps            +40.9 ps
Detailed route, markers after each pass   13458 ... 3, 0      13496 ... 14, 14, 0
Detailed route, time / peak memory        2 h 16 min          2 h 43 min / 15.5 GB
Final report, setup SS / hold FF          +24.6 / +4.9 ps     +17.2 / +9.8 ps
Standard cell area                        3,729 um2           3,724 um2
Utilization (own check, 6_final.odb)      51.4% FAIL          53.1% PASS
========================================  ==================  ==================

The smaller core routes clean with 7.4 ps less setup at the final report,
and the utilization check passes on the routed database. Detailed routing took 27 minutes
more, in its last passes. The markers after each pass were 13496, 3455,
2665, 253, 44, 14, 14 and 0.

Not run: the slice's final ECO, views and sign-off on this build (the views
stage was still running when this record was written), and a top on its
views. The slice die would be 2.16 um lower, and the top's outline
580.6 x 138.7 um (4.2:1). The committed floorplan is unchanged, since
the new outline remakes the slice and, through its views, the top.
