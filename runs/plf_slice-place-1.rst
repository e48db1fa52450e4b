plf_slice-place-1: first synthesis and placement of the slice
=============================================================

The slice was synthesized with 128 entries, scan flops swapped in and the
clock gates as instantiated, and placed on its floorplan at 1.0 ns (slow
corner, 5% OCV, 30 ps setup uncertainty, ideal clocks).

======================================  ==========
Figure                                  Value
======================================  ==========
Synthesized cells                       24,748
Flip-flops, clock gates                 5,267, 152
Placed cells without taps               24,370
Core                                    138.2 x 80.5 um
Cell area, macro area                   3,814 um2, 913 um2
Utilization at placement                42.5%
Worst setup, TNS                        +53.1 ps, 0
LVT, RVT, SLVT                          35%, 65%, 0%
======================================  ==========

The worst path ran from the response register to the response check, 13
logic levels (``u_response.main_rsp[8]`` to ``u_response.check_passed``).

The slice came out 30% over the specification's estimate of about 19,000
cells, because the pipeline, skid and queue registers and the 128 entries of
state hold 5,300 flip-flops where the plan assumed 3,700. Trial syntheses of
the same RTL with the flow's dont-use list gave 23,670 cells at 128 entries,
22,000 at 112 and 20,500 at 96. The specification accepts 96 to 128 entries,
so ``ENTRIES`` was set once to 96, the value nearest 19,000 cells (commit
0096584). Run ``plf_slice-place-2`` is the placement at that size.

Not checked in this run: routing, clock tree, hold at the fast corner.
