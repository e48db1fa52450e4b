plf-route-12: run plf-route-11 routed again from its clock tree database
========================================================================

``make final-eco-plf`` on 12 threads in a second checkout of commit
10f656c, whose build folder held a copy of this one with the top's stamps
of stages 5 and 6 removed. Global route, detailed route, fill, the final
stage and the final ECO ran again from the clock tree database of run
plf-route-11 (stages 1 to 4 kept by their stamps), with the four listed
swaps of run plf-eco-4. Nothing else ran on the machine's other cores
but short timing sessions.

Result
------

The detailed router's violation count was the same in every pass (14,302,
3,547, 3,523, 250, 54, ... 1, 0), and it ended with no marker. The routed
layout is the same, the database files aside, which carry other bytes::

  file                           plf-route-11 / plf-route-12 (SHA-1, first 20 digits)
  base/6_final.def               014198d70abd1f1e6a3f / 014198d70abd1f1e6a3f
  base/6_final.v                 a11bc98483d63c8cc8e7 / a11bc98483d63c8cc8e7
  reports/5_route_drc.rpt        identical
  5_2_route, elapsed / peak      5,212 s, 30,644 MB / 4,779 s, 30,646 MB

The final ECO did not repeat exactly. Its port skew round made the same
swap, and its hold round swapped 129 cells in both runs, with the same
worst slacks (setup +17.53 ps, hold -7.13 ps in the flow mode), but one of
the 129 differs::

  plf-eco-4:      _29199_ AO32x1_ASAP7_75t_L AO32x1_ASAP7_75t_R
  plf-route-12:   _28356_ AO221x1_ASAP7_75t_L AO221x1_ASAP7_75t_R

The round (``eco/vt_swap.tcl``) orders each path's candidate cells by the
text of their database handles and takes the first of equal gains, so the
memory layout of a session decides such a tie. This is the open item on
scripts that order objects by handle. A change to ``eco/vt_swap.tcl``
makes the partitions' last stage again and, through their views, the
top from synthesis, so it waits for the next rebuild of the partitions.

Not checked: sign-off on this copy's final ECO (one cell's flavour apart,
it is the layout of run plf-eco-4).
