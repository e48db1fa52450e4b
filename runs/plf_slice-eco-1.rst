plf_slice-eco-1: clock leaf ECO on the routed slice
===================================================

Run plf_slice-route-1 failed ``clocks`` on three clock pins over the 60 ps
slew limit at the typical corner, all on one leaf of the check stage's gated
clock: a BUFx12 driving 13 flops over 98 um. A stronger driver does not cure
it, because the slew comes from the wire. Timed on the routed slice with its
extracted parasitics, the worst pin read 87.0 ps with the BUFx12, 85.7 ps
with an SLVT BUFx12, 84.5 ps with a BUFx16f and 83.7 ps with a BUFx24.

The ECO (``flow/common/eco_clock_leaves.tcl``) gives each clock leaf whose
sinks span more than 60 um a second buffer beside the sinks that lie apart,
fed from the leaf buffer's own input net, so that both leaves stay at one
depth of the tree. It splits each leaf where the two parts span least, so a
lone far flop gets a buffer of its own. On the slice it split nine leaves,
among them the failing one::

  Clock leaf ECO: 9 leaves span more than 60 um
  Clock leaf ECO: clknet_3_0__leaf_u_response.check_clk, 13 sinks over 103.6 um, 1 moved to clock_leaf_eco_4 at (32.0, 14.0) um

The new buffers are legalized with every other cell locked, the fill and
decap cells around them are removed first and filled again afterwards, and
the touched nets and their neighbours' nets (606) are routed again from the
global route, incrementally.

Three tries on the way:

========================================  ============================================
Try                                       Result
========================================  ============================================
ECO on the final database, with fill      DRT-1231 on two flops' scan enable pins
Same, with ``pin_access`` run first       no DRT-1231, but 13,696 markers after the
                                          first pass: the new access points no longer
                                          met the existing wires, so the whole slice
                                          was routed again; stopped
ECO on the routed database before fill,   the first detailed route stops on DRT-1231
pins without access freed and retried     for the same two pins; their neighbours'
                                          108 nets lose their wires, and the second
                                          detailed route passes that point
========================================  ============================================

The two pins (``u_table.g_entry[83].peer_q[5]`` and ``g_entry[59]``, scan
enable) lie at x = 99.5 um, far from any new buffer. The first routing found
their access points before any wire existed, and the router's own pin access
finds none once their neighbours' wires are there.

The detailed routing of the third try converged slowly, with 5,026, 1,875
and 1,684 markers after its first three passes (about 12 minutes a pass on 8
threads), and had not ended when the working session did. Its outcome, the slice's views and a
sign-off run on the ECO's layout are not recorded yet, so the slice still
stands in ``signoff/pending`` with run plf_slice-route-1's figures.
