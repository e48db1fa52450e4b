plf-grid-1: the top's supply grid against the drop
==================================================

The top's grid was rebuilt on the top's tapcell database (``2_3_floorplan_tapcell.odb``
of a floorplan made with the partitions' views written from their clock
tree databases, commit 218be38) with variants of the straps in
``flow/plf/pdn.tcl``. Each variant got its bump map from
``flow/plf/bumps.tcl`` and a static analysis in OpenROAD's ``psm``, with the
partitions at the power of their own sign-off runs (30.8 mW each slice,
74.5 mW the pruner), the feed points as 1.6 um squares on M9, and the
layer resistances of sign-off's drop analysis. The script and databases
were scratch and are not committed. The first row reproduces the sign-off
figure of run plf-route-4 (59.9 mV and 90.3 mV) within 2 mV.

===============================================  =========  =========
Straps (width / pitch of each net, um)           VDD (mV)   VSS (mV)
===============================================  =========  =========
M7 0.544 / 10.8, M8 1.6 / 10.8, M9 1.6 / 21.6    59.8       88.5
M7 0.544 / 10.8, M8 1.6 / 10.8, M9 2.0 / 6.0     40.5       72.8
M7 0.544 / 10.8, M8 2.0 / 6.0, M9 2.0 / 6.0      35.9       54.9
M7 0.288 / 2.7, M8 2.0 / 6.0, M9 2.0 / 6.0       18.3       34.1
===============================================  =========  =========

The limit is 2.5% of 0.7 V, 17.5 mV. The worst node of every variant lies
inside the pruner's outline, at the one node per supply pin shape where
the analysis puts the partition's whole current. Denser M8 and M9 straps
(the widest that the rules allow, 2.0 um with 1.0 um spacing) and more
straps under each bump pad take a third off. M7 straps every 2.7 um halve
the rest, because the pruner's current then runs a shorter way along its
own M6 straps to the nearest M7 strap. VSS stays about twice VDD because
the VSS feed points sit farther from the pruner's node.

A variant with the 0.544 um M7 straps at 5.4 um left the pads' edge rows
unconnected on VDD and did not run.

Not done: none of these variants has been placed or routed. The 2.7 um M7
pitch takes about a fifth of M7, which the top also routes on, so it is to
be judged at global routing before it enters ``flow/plf/pdn.tcl``. The
drop inside the pruner at a single node is partly a property of the
analysis, which does not spread a hardened block's current over its pins;
no check of the project's own with the current spread has been written.
