plf-route-11: the top's register tree held back to the slices' clock
====================================================================

``make route-plf`` on 12 threads, from the placement of run plf-route-10
(stages 1 to 3 kept by their stamps), on the views of runs plf_slice-eco-4
and plf_pruner-route-2, with the clock tree repair of commit 508d6cd.

Cause
-----

The clock report of run plf-eco-2 (run trial-0.9615-7) put the slices'
flip-flops 35 to 45 ps after the top's registers at the slow corner. The
trunk reaches a slice's clock pin at about 260 ps and the slice's own tree
adds about 256 ps, while the register tree, fed straight from the entry
buffer, clocked the top's registers at a mean of 474 ps. The repair's
partition balance only adds delay in front of an early partition, so it
could not mend a late one, and the flow's hold repair bought the
difference back with buffers on the crossbar inputs::

  u_slice0  clock pin late 263.8 + 323.8 = 587.5 ps (+113.5 against the top's mean), ...
  [INFO FLW-0986] u_slice0: 0 delay buffers, clock pin at 263.8 ps, flip-flops at about 520.4 ps against the top's 474.0 ps.
  [INFO RSZ-0032] Inserted 2443 hold buffers.

Fix
---

``flow/plf/cts_repair.tcl`` now puts delay buffers between the entry
buffer and the register tree, one at a time, until the top's mean comes
within 12 ps of the latest partition's flip-flops (at most eight). One
buffer was enough. It moved the top's mean to 506.4 ps, and with less
load on the entry net the trunk reached the slices 19 ps earlier. The
pruner then took three delay buffers::

  [INFO FLW-0973] Register tree behind 1 delay buffers: the top's registers at 506.4 ps, the latest partition's flip-flops at about 501.5 ps.
  [INFO FLW-0986] u_pruner: 3 delay buffers, clock pin at 247.8 ps, flip-flops at about 500.0 ps against the top's 506.4 ps.
  [INFO FLW-0986] u_slice0: 0 delay buffers, clock pin at 244.9 ps, flip-flops at about 501.5 ps against the top's 506.4 ps.
  [INFO RSZ-0032] Inserted 812 hold buffers.

The buffer's output net takes the trunk's wide rule, as the entry net it
replaces in front of the register tree did. The final ECO's swap list,
which named cells of run plf-route-10's layout, starts empty on this one.

Results
-------

==========================================  ==============  ==============
Figure                                      plf-route-10    plf-route-11
==========================================  ==============  ==============
Hold buffers at the clock tree              2,443           812
Cells after the clock tree                  26,621          25,502
Buffers and inverters after the tree        10,285          9,166
Setup after the tree, SS (func)             +5.1 ps         +4.3 ps
Hold after the tree, FF (flow mode)         +9.6 ps         +10.0 ps
Global route overflow                       0 (16.73%)      0 (16.73%)
Setup at global route, SS (func)            +0.2 ps         +0.5 ps
Hold at global route, FF (flow mode)        +1.2 ps         +10.0 ps
Detailed routing                            1 h 18 min      1 h 27 min
Router markers at the end                   0               0
==========================================  ==============  ==============

Markers after each pass of the detailed router::

  14302, 3547, 3523, 250, 54, 43, 39, 38, 37, 37, 36, 36, 6, 6, 5, 5, 1, 0

The 36 markers that stayed from the sixth to the twelfth pass were shorts
between signal wires and the M3 supply in the top's own logic in the west;
the stubborn-tile passes cleared them. In the flow mode at global route,
setup read -19.6 ps on scan enable paths (``u_timebase.count[1]/SE``),
which that mode times at 1 GHz and neither sign-off mode has. The final
ECO and sign-off are in the record of run plf-eco-3.

Not shown
---------

The build ran once, in a scratch checkout; its databases were then taken
into this build folder, where the stage stamps keep them. A second build
of the detailed routing of run plf-route-10 was stopped in its fourth pass
when both routers together came near the machine's memory (35 GB each at
peak), so the repeat of a detailed route is still not shown.
