trial-0.9615-3: the project's own checks on the layouts of run plf-route-5
==========================================================================

The project's timing and layout checks, run on the files of the sign-off
runs of plf_slice-route-2, plf_pruner-route-2 and the top of run
plf-route-5 (its base layout, since its final ECO did not finish). The
top's sign-off files lie in ``build/signoff/plf-route5-base``, so the
timing scripts were pointed at a folder that names them ``plf-base``
(``PLF_TIMING_LEVELS_DIR``), and the layout checks and the shift
simulation at the base variant (``PLF_FINAL_VARIANT_plf=base``).

Trial timing at 0.9615 ns
-------------------------

``make trial-timing``, slow corner, functional mode, period 961.5 ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone        10.0          0.0        0      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat        -31.0        -32.8        3       8096
  u_pruner     flat         23.5          0.0        0      10489
  u_slice0     flat         15.2          0.0        0      10039
  u_slice1     flat         15.3          0.0        0      10039
  u_slice2     flat         -1.8         -1.8        1      10039
  u_slice3     flat        -36.3        -80.9        4      10039
  all          flat        -36.3       -115.5        8      58741

Alone, both partitions now meet 961.5 ps (the slice at +10.0 ps, -31.0 ps
in run plf_slice-route-1). Flat, 8 endpoints fail (11 in trial-0.9615-2).

Flat timing at 1.0 GHz
----------------------

``make flat-timing``: setup passes in the functional mode at the fast
corner and in the shift mode at both; at the slow corner in the functional
mode one endpoint fails by -17.1 ps, the half-cycle path from the scan
lockup latch ``scan_lockup_7_5`` into ``u_slice3``'s scan input
(``u_alloc.hdr[3]`` SI), which the functional mode times too. The lockup
latches now hang behind the repeaters that mend their clock slew, so they
open later, and the path lost its margin; by the partitions' views
sign-off read +5.3 ps. Hold, both modes::

  corner  top            u_pruner  u_slice0      u_slice1      u_slice2  u_slice3
  slow    -10.5 ps (7)   +18.1     +26.7         +26.7         +26.7     +26.7
  fast    -13.9 ps (42)  +4.0      -0.7 ps (11)  -0.6 ps (8)   +5.3      +4.3

The top's own misses are the input-port hold misses that sign-off found;
the slices' are the north request header into their ingress skid
registers, at -0.7 ps, which the partitions' views do not show.

Clock report, shift simulation and layout checks
-------------------------------------------------

- ``make clock-report``: the top's 3,185 flops at 392.9 to 558.2 ps (mean
  447.6 ps, slow corner), the partitions' flops 16.5 to 27.5 ps after the
  top's mean.
- ``make shift-plf``: ``SHIFT PASS: 9 chains`` on the top's final netlist
  through the partitions' netlists.
- ``make check-channels``: 6.048 um between slices, 11.880 um under the
  row, as before.
- ``make check-slvt-plf``: 1.24% of the top's 25,810 cells are SLVT.
