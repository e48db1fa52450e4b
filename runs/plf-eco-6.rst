plf-eco-6: final ECO and sign-off of the top of run plf-route-13
================================================================

``make final-eco-plf`` at commit 8500486 on the routed top of run
plf-route-13: the eight trunk swaps of ``flow/plf_eco/eco_swaps.txt`` (the
west branch, the western slices' leaves, the pruner's branch, leaf and
first three of its five delay buffers, to the SL flavour), no router
marker to mend, no port skew swap (spread 33.0 ps against the round's
38 ps target), and the hold round in the flow mode::

  Timing ECO: before, worst setup -36.17 ps (95 endpoints under 0.0), worst hold -10.51 ps (28 endpoints under 3.0)
  Timing ECO: after, worst setup -36.17 ps (95 endpoints under 0), worst hold -6.93 ps (8 endpoints under 0)
  Timing ECO: 29 cells swapped of 26641 (0.11%), SLVT 321 (1.20%)

(the flow mode times the scan enable paths at 1 GHz, which neither
sign-off mode has, hence its setup figure).

``signoff run signoff/plf.toml -j 8 --record``::

  SIGNOFF FAIL plf-base (not signed off): failed: slack, clocks

  fail hold/func/FF: -0.006931 ns (at least 0), u_config_bus.irq_capture[2]$_SDFF_PN0_/QN to u_events2.hb_peer_capture[2]$_DFF_P_/SI; 3 of 7755 endpoints miss, by 0.01502 ns in all
  fail slew/func/TT: 273.2 ps (at most 60), u_liveness.count[808]$_SDFFE_PP0P_/CLK; 12 of 3260 pins over

(the same in the shift mode), and ``levels`` (below). Every other check
passes, ``ir`` too, but only because the pruner's power was left out:
``ir`` read 2.41% on VDD and 2.50% on VSS and power 132.2 mW (macros
123.4 mW), where the stepping of the same layout, with the pruner
counted, reads 5.12%, 8.05% and 212.3 mW (macros 203.2 mW). The base's
two 'tool:' rows therefore stay.

Clock slew. The 12 pins are ``u_liveness.count[800]`` to ``[815]`` of
liveness bank 6, placed in the channel under slices 0 and 1 at about
(145, 63) um, with 241 to 273 ps at TT. Their gated leaf
``clknet_4_10__leaf_u_liveness.g_bank[6].bank_clk`` has its buffer at
(117.8, 66.2) um, 30 um away, and 245 um of wire in the routed DEF (M3
77 um, M6 88 um, M7 71 um), so the leaf climbs to M7 and back down in the
channel. The leaf repeaters of the clock tree stage act only beyond 60 um,
and placement parasitics did not see the detour. This is a fault of the
layout, not of the final ECO: the fix goes in before routing (the
registers kept near their bank's gate, or a leaf repeater or re-home rule
as tried for the pruner), and the top is built again.

Hold. The three misses at FF:

================================================================================  ========
Path                                                                              Slack
================================================================================  ========
``u_config_bus.irq_capture[2]`` QN to ``u_events2.hb_peer_capture[2]``            -6.9 ps
SI, a direct wire into a port register clocked 64 ps later behind its
port leaf's delay buffer
``u_config_bus.g_partition[0].copy_rdata[2]`` to ``u_liveness.count[806]``        -5.0 ps
SI, captured behind the slow leaf above (80 ps of wire delay, 240 ps slew)
``u_liveness.count[655]`` to ``u_liveness.timeout_flag[40]``                      -3.1 ps
================================================================================  ========

The hold round swaps only cell flavours, and the first path has no cell to
swap.

=============================================  ==================
Figure (signoff)                               Value
=============================================  ==================
Worst setup, func, SS                          +14.1 ps
Worst hold, func, FF                           -6.9 ps (3 endpoints)
Port skew, SS                                  32.0 ps (limit 50 ps)
Clock slew, worst (TT)                         273.2 ps on 12 of 3,260 pins
Static IR drop                                 2.41% VDD, 2.50% VSS (pruner left out)
Power (workload)                               132.2 mW (pruner left out)
Cell area                                      3,512 um2
Mutants                                        28 of 30, 20 of 20
=============================================  ==================

``levels`` failed as well: "plf_pruner: no run of its own has judged this
GDS". The pruner's views, GDS included, were written again after its
sign-off, when its final ECO was tried and dropped (record of run
plf_pruner-route-4), and that run was FAIL. With no run of its own on the
present GDS, the pruner's power was not counted. Its sign-off was run
again on the present views afterwards (``signoff run
signoff/plf_pruner.toml --record``: SIGNOFF OPEN, clocks alone); the check
asks a PASS, so the top stays open on it while the pruner's clock slew row
stands. The top's sign-off was not run again this session.

Own checks on this layout: flat timing across the levels (``make
flat-timing``) passes at SS (setup +17.9 ps, hold +12.4 ps) and fails at
FF on the same three hold misses (-6.9 ps), with no path across a
partition's edge failing; SLVT share 1.20%; channels 8 of 8; the shift
simulation of the nine chains passes. The clock report (``make clock-report``)
puts the partitions' flip-flops, against the top's registers' mean, at
-0.5, +0.2, +8.4 and +2.6 ps (slices 0 to 3) and +23.8 ps (pruner) at SS,
and within 8.1 ps at FF: the balance of the trunk with the five delay
buffers of the pruner and the three of slice 0, and the eight swaps.

No rollback tag was set on this base, since it is not signed off.
