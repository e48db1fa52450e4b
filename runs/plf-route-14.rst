plf-route-14: the top laid out again on the RTL of the fourth mend
==================================================================

The fourth RTL mend (commit c7bbd24) changes the top's sequencer, and the
pruner was laid out again (run plf_pruner-route-7). The top was built again
from synthesis by ``make final-eco-plf`` at commit cb4bb84, on 12 threads,
on the floorplan and pins of run plf-route-11, with three changes before
routing:

- Each clock leaf buffer that stands more than 10 um from the centre of its
  registers moves there (``flow/common/clock_leaf_centre.tcl``, 33 leaves).
  This is the cause of run plf-eco-6's clock slew: liveness bank 6's leaf
  stood 31 um from all its registers and was routed through M7 for 245 um.
- A port register's own leaf serves at most 16 registers, and a leaf that
  comes out more than 20 ps after the mean is built again from an earlier
  tap (5 leaves of the AHB and register ports at the west edge).
- Hold is repaired to 15 ps at global route (``flow/plf/route_gate.tcl``),
  against 3 ps before, since detailed routing took 11.7 ps from a direct
  scan wire in run plf-eco-6.

::

  [INFO FLW-0927] 33 clock leaf buffers moved to the centre of their registers, more than 10.0 um away.
  [INFO FLW-0973] Register tree behind 0 delay buffers: the top's registers at 546.3 ps, the latest partition's flip-flops at about 513.6 ps.
  [INFO FLW-0986] u_pruner: 2 delay buffers, clock pin at 255.4 ps, flip-flops at about 536.0 ps against the top's 546.3 ps.
  [INFO FLW-0980] 80 port registers on leaves of their own.

============================================  ==============  ==============
Figure                                        plf-route-13    plf-route-14
============================================  ==============  ==============
Hold buffers at the clock tree                271             911
Setup at global route, SS (func)              +5.2 ps         +28.9 ps
Hold at global route, FF (flow mode)          +4.8 ps         +15.0 ps
Global route overflow                         0 (18.22%)      0 (16.89%)
Worst register clock slew, SS, global route   276.6 ps        about 55 ps
Detailed routing                              2 h 12 min      1 h 25 min
Router markers at the end                     0               0
============================================  ==============  ==============

(the slew of run plf-route-13 and the one of this run's global route are
from a probe of the global-route database with its parasitics, at the slow
corner). Markers after each pass of the detailed router, 36.1 GB at peak::

  15305, 3587, 3195, 327, 84, 64, 64, 14, 13, 13, 13, 9, 9, 6, 6, 6, 6,
  4, 4, 2, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0

Two builds of the top before this one were stopped at detailed routing,
because the pruner's views changed under them (runs plf_pruner-route-6 and
plf_pruner-route-7), and the partitions' views are inputs of the top's synthesis stage.
The final ECO and sign-off are in the record of run plf-eco-7.
