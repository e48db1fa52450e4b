plf_pruner-place-1: first synthesis and placement of the pruner
===============================================================

The pruner was synthesized with scan flops and placed on its strip floorplan
(eight banks flush with the north edge, the two reduction register files
flush with the south edge) at 1.0 ns, slow corner, 5% OCV, ideal clocks.

======================================  ==========
Figure                                  Value
======================================  ==========
Synthesized cells                       21,143
Placed cells without taps               22,012
Flip-flops, clock gates                 4,674, 44
Core                                    450.5 x 32.4 um
Cell area, macro area                   3,263 um2, 3,357 um2
Utilization at placement                45.4%
Worst setup, TNS                        +48.8 ps, 0
Worst hold, slow and fast (ideal)       +11.4, -12.7 ps
LVT, RVT, SLVT                          38%, 62%, 0%
======================================  ==========

The size meets the specification's estimate of about 21,000 cells. The worst
paths start at the head of port 3's queues and end in the arbiter's open
pointer and the arrival queue, 16 logic levels::

  48.8  16  g_lookup[3].u_queue.head_valid$_SDFFE_PN0P_/QN -> u_arbiter.open_pointer_q[0]$_SDFFE_PN0P_/D

Before this run, timing without wires showed the close stage at -191 ps, the
arbiter at -35 ps and a one-stage 64-bit popcount at -30 ps. The RTL was
restructured (the popcount split over two stages, which makes a lookup answer
10 cycles after it is accepted), and all three met.

The estimated static drop of the first grid, vectorless, was 1.56%, over the
partition's 0.5% share. Denser M5 straps (every 1.8 um, and 1.08 um over the
macros) brought the estimate to 0.36%. Sign-off's drop analysis with the
testbench's activity has not been run yet.
