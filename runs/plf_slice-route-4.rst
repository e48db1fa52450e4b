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

Sign-off
--------

After this record was first written, the views stage ended, and
``signoff run signoff/plf_slice.toml -j 12`` ran on the trial's build, into
a folder of its own and without ``--record``::

  FAIL  clocks       8 of 10 items passed, 158 s
          fail slew/func/TT: 65.329 ps (at most 60), u_north.pg_rsp_hdr[21]$_DFF_P_/CLK; 8 of 4713 pins over
          fail slew/shift/TT: 65.329 ps (at most 60), u_north.pg_rsp_hdr[21]$_DFF_P_/CLK; 8 of 4713 pins over
  FAIL  record       14 of 17 items passed, 0 s
          fail core_area_um2: 8734, recorded as 9032.6 (within 181)
          fail die_area_um2: 9325.4, recorded as 9628.6 (within 193)
          fail wire_length_um: 1.8498e+05, recorded as 1.7939e+05 (within 3.59e+03)
  SIGNOFF FAIL plf_slice-base (not signed off): 25 passed; failed: clocks, record

Every other check passed: setup +17.2 ps, hold +10.0 ps, power 30.9 mW,
DRC, LVS and drop. The ``record`` misses are the new outline against the
recorded figures of run plf_slice-eco-4, and go with adopting it. The
clock slew miss is new: eight of the north response header registers
see 65.3 ps of clock slew at TT, against 60 ps, where run
plf_slice-route-3's worst was 43.0 ps. A query of the final database
gave their leaf net ``clknet_3_3_0_u_north.out_clk``, behind the north
response clock gate: its buffer (BUFx12, with the tree builder's INVx6
dummy load beside it) stands at (101.9, 44.3) um, while its eight
registers stand together at about (80, 61) um near the north edge. At
about 39 um that is inside the leaf repeaters' 60 um reach, so no
repeater was added. Why the buffer stands so far from its cluster on
this core (placement beside the macros at the north edge is the first
guess) was not looked into, nor were the net's wires. The leaf has to be
mended (a shorter reach, or the buffer moved to its cluster) before this
outline is adopted.

Not run: a top on this build's views. The slice die would be 2.16 um
lower, and the top's outline 580.6 x 138.7 um (4.2:1). The committed
floorplan is unchanged, since the new outline remakes the slice and,
through its views, the top.
