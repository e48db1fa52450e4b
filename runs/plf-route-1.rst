plf-route-1: first detailed routing of the top
==============================================

The top was taken through the clock tree and global routing on the pruner's
final views and a slice abstract of the final shape with views from the
slice's clock tree database, then routed in detail on 4 threads. It carried
the scan chains, the trunk with its balancing delay buffers and the 11.88 um
spine channel (12.15 um in this trial). The outline is 580.6 x 141.2 um.

==========================================  ============================
Figure                                      Value
==========================================  ============================
Global-route overflow                       0
Setup at global route, functional, SS       +34.1 ps, TNS 0
Setup at global route, functional, FF       +227.2 ps
Hold at global route, SS and FF             +17.0 ps, +10.0 ps
Hold buffers (tree and global route)        2,338 and 2,460 inserted
Partition flip-flops against the top        within 12 ps of the mean
==========================================  ============================

The flow mode still reads -146 ps at the slow corner, on the paths from
``scan_en`` across the die and into the reference domain, which neither
signed mode has.

Detailed routing converged slowly::

  [INFO DRT-0199]   Number of violations = 17570.
  [INFO DRT-0199]   Number of violations = 4832.
  [INFO DRT-0199]   Number of violations = 4045.
  [INFO DRT-0199]   Number of violations = 969.
  [INFO DRT-0199]   Number of violations = 596.
  [INFO DRT-0199]   Number of violations = 464.

The first pass took 27 minutes and the second 35. Most of the early markers
were shorts and end-of-line spacing on M2 and M3, and 671 were rectangle-only
markers on M4 and M5. The first pass also put 40 um of signal wire on M8,
where the top has only supply, so the router is now held to M7 by name
(``DETAILED_ROUTE_ARGS``). The run was stopped after the sixth pass, at 464
markers, when the partitions' final views arrived, so neither its DRC count
nor its layout is final, and nothing of it was signed off.
