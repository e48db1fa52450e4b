trial-0.9615-2: the routed base timed at 0.9615 ns, with the top
================================================================

``make trial-timing`` on the files of the sign-off runs of this landing
(plf_slice-route-1 and plf_pruner-route-2, and the top of run plf-route-4
after its final ECO), at the slow corner in the functional mode, with the
period set to 961.5 ps (1.04 GHz). The partitions are timed alone, and the top
flat with both partitions' netlists and parasitics (``scripts/flat_timing.tcl``,
written to ``build/checks/trial_timing/``)::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -31.0        -31.0        1      10328
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat        -13.6        -15.3        2       8084
  u_pruner     flat         -6.3         -6.3        1      10489
  u_slice0     flat        -25.7        -25.7        1      10051
  u_slice1     flat        -25.7        -59.3        3      10051
  u_slice2     flat        -25.7        -35.3        2      10051
  u_slice3     flat        -25.7        -29.2        2      10051
  all          flat        -25.7       -171.3       11      58777

Flat, 11 endpoints fail. Inside each slice the worst is the response check
(``u_response.main_rsp[7]`` to ``u_response.check_passed``, -25.7 ps; -31.0
ps alone, where the slice's clock pin has no tree above it). Across the
partitions' edges the worst are ``xb1_req_ready`` into the clock gate
enables of ``u_slice1``'s egress stage (-21.4 and -12.1 ps) and scan
lockup latches into partition scan inputs, which the functional mode times
too (-9.6 ps into ``u_slice2``, -6.3 ps into ``u_pruner``, -3.5 ps into
``u_slice3``). The top's own logic has 2. Hold has no failing endpoint
(+14.4 ps).

The ECO revision must mend these 11 endpoints; the worst needs 25.7 ps.
