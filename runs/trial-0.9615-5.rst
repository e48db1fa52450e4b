trial-0.9615-5: trial timing of run plf-route-9's base at 0.9615 ns
===================================================================

``make trial-timing`` (``scripts/flat_timing.tcl`` at 961.5 ps, functional
mode, slow corner) on the files of the sign-off runs of plf_slice-eco-4,
plf_pruner-route-2 and plf-route-9, at commit 60e703e. Each partition is
timed alone with its own constraints, and the top flat with every level's
netlist and parasitics. Slacks in ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -13.9        -13.9        1      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat         -9.9         -9.9        1       8093
  u_pruner     flat         23.5          0.0        0      10489
  u_slice0     flat         -8.7         -8.7        1      10039
  u_slice1     flat        -18.5        -27.2        2      10039
  u_slice2     flat         -8.7        -17.1        2      10039
  u_slice3     flat         -8.6        -11.6        2      10039
  all          flat        -18.5        -74.6        8      58738

The slice alone has the one endpoint that its second stepping mends with
two swaps (run plf_slice-stepping2-3). Flat, the worst endpoint is again a
clock gate's enable inside ``u_slice1`` (``u_egress.u_skid_gate.u_icg/ENA``),
fed from the top through the slice's input buffers, as in run
trial-0.9615-4; the top's own logic has one endpoint at -9.9 ps, which
its own sign-off at 1.0 GHz reads at +7.5 ps. The top's second stepping
round, not run on this build, would have to mend these (38.5 ps cut
against the top's +7.5 ps).

The same session's ``make clock-report`` wrote
``build/checks/clock_report/plf.slow.txt`` (not committed).
