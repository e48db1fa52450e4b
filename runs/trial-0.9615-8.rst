trial-0.9615-8: trial timing and clock report of the rebuilt top
================================================================

``make trial-timing`` and ``make clock-report`` on the files of the
sign-off runs of plf_slice-eco-4, plf_pruner-route-2 and plf-eco-3 (the
layout of run plf-route-11 before the final ECO's four listed swaps of
run plf-eco-4, which touch two clock leaves and two registers of the
top), commit 508d6cd. The clock report was run again on run plf-eco-4's
files and moved by at most 0.1 ps at SS (the western slices +19.4 and
+19.8 ps, the pruner +31.1 ps); the trial timing was not run again.

Trial timing at 0.9615 ns, slow corner, functional mode, slacks in ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -13.9        -13.9        1      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat          5.8          0.0        0       8094
  u_pruner     flat         23.5          0.0        0      10489
  u_slice0     flat         -8.9         -8.9        1      10039
  u_slice1     flat         -8.7         -8.7        1      10039
  u_slice2     flat         -8.7         -8.7        1      10039
  u_slice3     flat         -8.7         -8.7        1      10039
  all          flat         -8.9        -35.0        4      58739

As in run trial-0.9615-7, each slice fails only at its own path
``u_response.main_rsp[3]`` to ``u_response.check_passed``, which the
slice's second stepping mends, and the top's own logic passes (+5.8 ps,
was 0.0 ps at the borrowing latch).

Clock report, mean arrival of clk at the register clock pins, flat, in
ps, against the top's registers::

  group            slow: mean   - top   fast: mean   - top   plf-eco-2, slow / fast
  top flops             448.8    +0.0        277.3    +0.0
  u_pruner flops        479.9   +31.0        286.9    +9.6   +22.7 / +3.4
  u_slice0 flops        468.2   +19.3        294.0   +16.7   +42.9 / +26.9
  u_slice1 flops        468.6   +19.7        294.6   +17.3   +45.0 / +29.0
  u_slice2 flops        449.5    +0.6        278.2    +0.9   +35.5 / +20.9
  u_slice3 flops        450.5    +1.6        279.2    +1.9   +35.6 / +21.1

The register tree's delay buffer brought the slices 16 to 35 ps closer
to the top's registers, unevenly: the two western slices stay about 20 ps
late, and the pruner, balanced on placement parasitics with three delay
buffers, came out 31 ps late once routed.
