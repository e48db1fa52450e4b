plf-route-13: the top laid out again on the mended RTL
======================================================

The RTL mends of commit 251c2ee change the top's own netlist (the fence
sequencer's revive test) and, through their views, the partitions of runs
plf_slice-route-5 and plf_pruner-route-4. The top was built again from
synthesis by ``make final-plf`` at commit 2094158, on 12 threads, on the
floorplan, pins and flow of run plf-route-11. Synthesis gave 20,047 cells of
the top's own.

The clock tree stage laid the trunk as before, but with the top's
registers later than every partition at the slow corner (561.9 ps against
about 486 ps), so the register tree took no delay buffer and the balance
padded the partitions instead::

  [INFO FLW-0973] Register tree behind 0 delay buffers: the top's registers at 561.9 ps, the latest partition's flip-flops at about 486.1 ps.
  [INFO FLW-0986] u_pruner: 5 delay buffers, clock pin at 297.8 ps, flip-flops at about 572.7 ps against the top's 561.9 ps.
  [INFO FLW-0986] u_slice0: 3 delay buffers, clock pin at 317.2 ps, flip-flops at about 557.0 ps against the top's 561.9 ps.

(run plf-route-11: one delay buffer in front of the register tree and 3
for the pruner). Six leaf repeaters took 13 registers more than 60 um
from their clock driver.

==========================================  ==============  ==============
Figure                                      plf-route-11    plf-route-13
==========================================  ==============  ==============
Hold buffers at the clock tree              812             271
Setup after the tree, SS (func)             +4.3 ps         +10.3 ps
Hold after the tree, FF (flow mode)         +10.0 ps        +9.8 ps
Global route overflow                       0 (16.73%)      0 (18.22%)
Setup at global route, SS (func)            +0.5 ps         +5.2 ps
Hold at global route, FF (flow mode)        +10.0 ps        +4.8 ps
Detailed routing                            1 h 27 min      2 h 12 min
Router markers at the end                   0               0
==========================================  ==============  ==============

Global routing needed 20 extra passes to clear its overflow. Markers after
each pass of the detailed router, 28.7 GB at peak::

  18692, 5541, 4991, 1049, 450, 289, 168, 100, 70, 65, 51, 43, 43, 18, 18,
  18, 9, 17, 7, 4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 1, 1, 0

The markers that stayed from the eleventh pass on were shorts between
signal wires and the M3 supply in the top's own logic (the report of the
tenth pass: 42 shorts, 5 metal spacing, 4 end-of-line). The final ECO and
sign-off are in the record of run plf-eco-6.
