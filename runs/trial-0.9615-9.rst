trial-0.9615-9: trial timing of the base top after its final ECO
================================================================

``make trial-timing`` on the files of the sign-off runs of
plf_slice-eco-4, plf_pruner-route-2 and plf-eco-4, commit 10f656c. Run
trial-0.9615-8 had timed the layout of run plf-eco-3, before the final
ECO's four listed swaps (two clock leaves of the top to SL, two of its
registers to R).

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

Every figure is that of run trial-0.9615-8. The four swaps of run
plf-eco-4 touch only the capture side of two hold paths into
``u_spine.drain_peer_capture``, and none of the listed endpoints. The same
command on run plf-eco-5's files (commit 8a6479f, with the trunk swaps of
the final ECO) gave the same table again, since the western slices' and
the pruner's worst setup paths lie inside them. Each slice fails only at
its own path ``u_response.main_rsp[3]`` to ``u_response.check_passed``,
which the slice's second stepping mends (run plf_slice-stepping2-4).
