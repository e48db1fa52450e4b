plf_pruner-route-1: height of the pruner strip
==============================================

The pruner was taken through the clock tree on its placed strip of 450.5 x
32.4 um (die 452.7 x 35.64 um, 45.4% at placement, run plf_pruner-place-1)
and into global routing. The router did not clear its overflow. It ran its
30 extra iterations, restarted them with the clock nets' non-default rules
dropped, and had still not converged when it was stopped::

  [INFO GRT-0101] Running extra iterations to remove overflow.
  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_reduction.result_clk
  [INFO GRT-0102] Start extra iteration 3/30

A strip of 46.44 um (core 43.2 um tall) was tried from the same netlist. Its
congestion reports after 25 iterations still listed horizontal overflow, all
of it on the crossbar's buses and the banks' read data::

  violation type: Horizontal congestion
    srcs: ... net:g_bank\[4\].u_bank.ram_read_data\[19\] ... net:u_crossbar.east_word\[45\]
    comment: capacity:3 usage:6 overflow:3

Each of the crossbar's ten lane registers (four lookup ports and the
configuration read, each with a west and an east half) selects from all four
banks of its half, so 256 bits of bank data gather at every lane and the
lanes' 64-bit words then run to the ports. Those buses run along the strip
and can only use the horizontal layers (M2, M4, M6), whose tracks are set
by the strip's height, not its area. A strip of 52.92 um (core 49.68 um tall)
then routed with no overflow and with room on every layer:

==========  ==========  =========
Layer       Resource    Usage
==========  ==========  =========
M2          545,240     24.4%
M3          636,339     16.2%
M4          521,443     26.7%
M5          469,178     8.1%
M6          390,256     37.3%
==========  ==========  =========

That trial ran to GDS from commit 51c2bee with the taller die set on the
command line. A sign-off run on it (timing, layout and power groups only)
gave:

==========================================  =================
Figure                                      Value
==========================================  =================
Worst setup, slow corner                    +35.3 ps
Worst hold, fast corner                     +1.0 ps
Router violations                           0
Static IR drop                              0.45%
Cell area, macro area                       3,559 um2, 3,357 um2
Utilization                                 31.3%
Clock latency, skew (slow)                  303 ps, 72 ps
==========================================  =================

It failed only the slew limit, on 21 pins (worst 418 ps against 320 ps, on a
bank's write clock-gate enable). Those nets had met the limit on the global
route's parasitics and came out up to 30% over it once routed, so the flow
now repairs slew with a 30% margin (``SLEW_MARGIN``).

The strip height is now 52.92 um in the flow. The utilization of 31% leaves
the specification's 48% unmet, and this is listed in ``signoff/pending``. A
48% pruner needs fewer buses along the strip, for example a chain that
passes one word from bank to bank along the strip towards each port. That is
an RTL change, and it is not made in this pass.
