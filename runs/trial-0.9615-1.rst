trial-0.9615-1: the routed base timed at 0.9615 ns
==================================================

Before freeze the routed base of each level is timed at the ECO revision's
period, 0.9615 ns (1.04 GHz), to count the endpoints that the ECO rounds must
fix (DR-12). ``make trial-timing`` timed each partition alone on the netlist
and parasitics that its sign-off run extracted (runs plf_slice-route-1 and
plf_pruner-route-2), at the slow corner in the functional mode, with the
same constraints as sign-off and the period set by ``PLF_PERIOD``.

===========  =========  ==========  =========  ===================  =========
Level        Endpoints  Setup WNS   TNS        Failing endpoints    Hold WNS
===========  =========  ==========  =========  ===================  =========
plf_slice    10,328     -31.0 ps    -31.0 ps   1                    +17.3 ps
plf_pruner   10,837     +23.5 ps    0          0                    +12.0 ps
plf          not timed  \-          \-         \-                   \-
===========  =========  ==========  =========  ===================  =========

The slice's one failing endpoint is the response check::

  Startpoint: u_response.main_rsp[7]$_DFF_P_
  Endpoint: u_response.check_passed$_SDFFE_PN0P_
                               -31.0   slack (VIOLATED)

It is the same path that limits the slice at 1.0 ns (+7.5 ps), where the
routed slice kept only 7.5 ps of the 40 ps margin that the flow repairs to.
One endpoint is well inside what 4% of the slice's 24,202 instances can
reach. The top was not timed: it has no routed database yet, and the script
failed on its missing netlist, as it must.
