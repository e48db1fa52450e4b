plf-place-1: first placement of the top level
=============================================

The top was synthesized with the five partitions as black boxes and placed
with them as hardened blocks at 1.0 ns (slow corner, 5% OCV, ideal clocks).
The partitions' timing views were written from their placed databases
(before the clock tree) for this run, so every figure that crosses a
partition is an estimate.

======================================  ==========
Figure                                  Value
======================================  ==========
Synthesized cells of the top's own      20,132
Placed cells without taps               23,244
Flip-flops, clock gates                 3,195, 31
Outline                                 580.6 x 133.9 um
Channels                                6.05 um between slices, 10.26 um under them
Cell area of the top's own              3,104 um2
Worst setup, TNS                        +45.4 ps, 0
Worst hold, slow and fast (ideal)       +12.1, +0.1 ps
Global-route overflow (trial)           1,516, almost all on M6
SLVT                                    0.3%
======================================  ==========

The top's own logic is 68% over the specification's estimate of about 12,000
cells. The liveness monitor alone is about 9,000 cells (64 saturating 16-bit
counters, their compares and 64 home-port selects of 16 links).

Worst paths::

  45.4   3  u_pruner/scan_out[1] -> scan_out[1]
  51.2  15  u_events2.hb_valid_out$_SDFF_PN0_/QN -> u_liveness.count[809]$_SDFFE_PP0P_/D
  61.5  14  u_liveness.threshold[0]$_DFF_P_/QN -> u_liveness.quiet_met[2]$_SDFFE_PN0P_/D

The first is a scan output held to the 35% budget in the functional mode,
330 um from the pruner to the west edge. The second is the heartbeat merge
into the counters. None needs an RTL change at 1.0 GHz.

The outline is 580.6 x 133.9 um (4.3:1) and not the plan's 580 x 95 um,
because the slice core was sized for 128 entries (run
``plf_slice-place-1``). The trial route's overflow sits at the pruner's
north-west corner, where the 109 pins of lookup port 0 and arrival port 0
share the 13.5 um that the strip has under slice 0. Two fixes are open: a
shorter, taller pruner strip of the same area (about 485 x 33.3 um) that
leaves about 45 um under slice 0, and one shared 32-bit configuration read
bus in place of the five separate returns, which carry 160 of the about 350
nets through the channel's entrance.

The global router takes M7 over a block as blocked when M6 under it is, so
``flow/plf/fastroute.tcl`` adds M8 at zero capacity to let the crossbar nets
cross the pruner on M7. Routability-driven placement is off, because its
estimate spreads each net over its box, and most boxes at the top span
partitions.
