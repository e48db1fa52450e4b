plf_pruner-route-3: a narrower crossbar for the 48% strip
=========================================================

This run tried to bring the pruner to the specification's 48% on the strip
of 450.5 x 32.4 um that did not route in run plf_pruner-route-1. It was made
on a copy of commit 61d3edb with a changed pruner RTL and macro placement,
and it was stopped in global routing. Nothing of it is in the repository.

Cause
-----

The original netlist was placed at 35.64 um (22,040 cells, 45.4%) and routed
globally for 10 iterations in a scratch session. All of its overflow
(19,532) was horizontal, between x = 100 and 300 um. A column there has about
1,160 horizontal tracks, about 640 over a bank and 430 over a mask register
file, and 900 to 1,150 nets crossed each vertical cut:

=============================================================  =====  =====  =====  =====
Nets crossing the cut at x (um)                                155    195    245    275
=============================================================  =====  =====  =====  =====
Crossbar: bank data into ten lane registers, lanes to ports    256    373    244    323
Reduction masks: the two register files 225 um apart            136    229    115    115
Four pruned words multiplexed into the open mask                179    141    243    149
Bank write data (64 bits)                                      129    145    128    64
Queues and arbiter                                             86     68     62     65
All nets                                                       960    1,146  982    924
=============================================================  =====  =====  =====  =====

The crossbar is about a third of the load. The far-apart mask register files
and the central open-mask multiplexer add as much again.

Change tried
------------

- One 64-bit lane for each port and a 32-bit lane for configuration reads.
  A granted bank drives its output register onto its port's lane for one
  cycle, and each lane is an OR chain from bank to bank to a register beside
  its port. Every bank-to-port path keeps the same stages, so results still
  come 8 cycles after the grant (DR-1).
- Pruning at each port, and the open's mask on one OR chain to the
  reduction.
- The dead vector copied once for each port and once for the reduction.
- A 32-bit write bus, with the low half staged in each bank.
- Both mask register files side by side at the west end, and the banks four
  on each side of a gap under the configuration pins.

All 12 bench runs passed on the changed RTL, and ``signoff run --only
design,bench`` passed.

Result
------

================================================  =======  =============  ==========
Step (placed, 10 iterations of global routing)    Cells    Utilization    Overflow
================================================  =======  =============  ==========
Original                                          22,040   45.4%          19,532
Lanes, open chain, masks at the west end          19,878   43.9%          2,366
Five copies of the dead vector                    21,775   45.6%          1,466
Bank gap under the configuration pins             21,653   45.6%          920
32-bit write bus                                  22,412   45.7%          810
================================================  =======  =============  ==========

After the clock tree the last design had 26,687 cells at 48.7%, setup +45.2
ps at the slow corner and hold +9.7 ps at the fast one. The flow's global
routing did not converge: overflow stayed between 2,424 and 2,601 from the
5th to the 25th iteration, almost all of it horizontal over the western
banks (x = 160 to 220 um), mainly on M6 (1,153) and M4 (834). The run was
stopped there. The clock-tree repair had added 3,301 hold buffers, 540 of them
in that region.

Decision
--------

The pruner stays on the 52.92 um strip with the original RTL (run
plf_pruner-route-2). The 48% strip has failed with the original RTL and with
this change, and the 46.44 um strip between them did not clear its overflow
either. The miss stays listed in ``signoff/pending``. The next steps with the most
promise are a wider M6 strap pitch (the straps take about 14% of M6), fewer
hold buffers through better balanced gated branches, the reduction's
control kept beside the masks, and more room between the western banks.
