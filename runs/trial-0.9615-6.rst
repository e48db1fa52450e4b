trial-0.9615-6: trial timing of run plf-eco-1's base at 0.9615 ns
=================================================================

``make trial-timing`` (``scripts/flat_timing.tcl`` at 961.5 ps, functional
mode, slow corner) was run on the files of the sign-off runs of
plf_slice-eco-4, plf_pruner-route-2 and plf-eco-1, at commit 02e5a0c.
Each partition is timed alone with its own constraints, and the top is
timed flat with every level's netlist and parasitics. Slacks in ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -13.9        -13.9        1      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat        -10.3        -10.6        2       8093
  u_pruner     flat         23.5          0.0        0      10489
  u_slice0     flat         -8.7         -8.7        1      10039
  u_slice1     flat        -19.2        -27.9        2      10039
  u_slice2     flat         -9.1        -17.8        2      10039
  u_slice3     flat         -8.6        -12.3        2      10039
  all          flat        -19.2        -77.3        9      58738

Against run trial-0.9615-5 (plf-route-9 with its first final ECO), one
more endpoint fails and the worst is 0.7 ps worse. The top's own two
endpoints are the enables of the liveness bank clock gates 6 and 0
(-10.3 and -0.4 ps), which the top's second stepping round mends with two
swaps (run plf-stepping2-2). The worst endpoint is again a clock gate's
enable inside ``u_slice1`` (``u_egress.u_skid_gate.u_icg/ENA``), fed from
the top's ``xb1_req_ready`` through the slice's input buffers. The slice's
own round cannot see that path, since it times the slice against its port
budget, and neither can the top's, which times the slice by its Liberty
view.
