Nasturtium-PLF implementation plan
==================================

Nasturtium-PLF is the peer-loss fence unit of the fabric switch. It watches
the 64 peers of the domain, fences a peer that stops sending heartbeats or
loses its link, and makes sure that every load and atomic to a fenced peer
still gets exactly one answer. It is built in ASAP7 and closed at 1.0 GHz at
the slow corner (SS, 0.63 V, 100 C). A second revision at 1.04 GHz is made
from the frozen base by timing ECO rounds and keeps its pins, floorplan,
macros, power grid and clock tree.

What the unit does at its pins and in its registers is given in the interface
specification, which holds wherever this plan differs from it. This plan
covers how the unit is built. Every size, margin and budget in it is planned
or estimated. Measured figures are added as runs are made, each with the name
of its run.

Levels
------

The unit is hardened in three levels. Slice ``g`` serves port group ``g``.

==============  ============================  ==========  ==================================================
Level           Instances                     Cells       Macros per instance
==============  ============================  ==========  ==================================================
``plf``         top                           12,000      none of its own
``plf_slice``   ``u_slice0`` to ``u_slice3``  19,000      1 ``fakeram7_256x32``, 2 ``fakeregfile_128x64``
``plf_pruner``  ``u_pruner``                  21,000      8 ``fakeram7_128x64``, 2 ``fakeregfile_64x64``
==============  ============================  ==========  ==================================================

The cell counts are estimates made before synthesis. They add up to 52,000
unique cells (12,000 + 19,000 + 21,000) and 109,000 placed cells (12,000 +
4 x 19,000 + 21,000), with 22 macros (4 x 3 + 10). The top's own cells are
the liveness monitor, the fence sequencer, the AHB-Lite slave with its
register file, the timebase and the broadcast spine.

The slice has one size parameter, ``ENTRIES``, the depth of its transaction
table. It is planned at 128, and any value from 96 to 128 is accepted. You set
it once, after the first synthesis, to the value that brings the slice nearest
19,000 cells, because the table's flops and match logic are the part of the
slice that scales with it. The payload macros stay 128 deep for every value.
``ENTRIES`` sets the loads and atomics that a port group can have
outstanding, and a full table drains in ``ENTRIES`` cycles plus the pipeline
latency.

=======================  ==============  ==========  =====  ==============================  ======================
Macro                    Size (um)       Area (um²)  Count  Contents                        Wrapper
=======================  ==============  ==========  =====  ==============================  ======================
``fakeram7_256x32``      8.36 x 42.0     351.1       4      Region map of a slice           ``plf_region_ram``
``fakeregfile_128x64``   8.36 x 33.6     280.9       8      Payload words 0 and 1           ``plf_payload_rf``
``fakeram7_128x64``      16.72 x 21.6    361.2       8      Group banks                     ``plf_group_ram``
``fakeregfile_64x64``    8.36 x 28.0     234.1       2      Expected and arrived masks      ``plf_reduction_rf``
=======================  ==============  ==========  =====  ==============================  ======================

The sizes are those of the kit's LEF abstracts. Each macro has all its signal
pins on M4 along one vertical edge (the west edge in R0). The kit's Liberty
views of these macros have only a typical corner, so every timing or power
figure that rests on them is an estimate. The kit ships only an empty stub
for ``fakeram7_128x64`` and register-file models with the wrong ports, so the
testbench uses the project's own behavioural model of each macro. Clock gates
(``plf_clock_gate`` around ``ICGx1_ASAP7_75t_R``) and synchronizers
(``plf_sync``, ``plf_reset_sync``) also sit behind wrappers.

Clocks, resets and modes
------------------------

=========  ===========  ==========================================  ===========
Clock      Port         Functional mode                             Scan shift
=========  ===========  ==========================================  ===========
fabric     ``clk``      1.000 ns (0.9615 ns in the ECO revision)    10 ns
reference  ``ref_clk``  10 ns, asynchronous to ``clk``              10 ns
=========  ===========  ==========================================  ===========

The two modes, functional and scan shift, are set by case analysis on
``scan_en`` and ``scan_mode``. Setup uncertainty is 30 ps and hold
uncertainty 8 ps in both modes, with 5% OCV derates on cells and nets.

``rst_n`` resets the fabric domain and ``ref_rst_n`` the reference domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in the top. ASAP7 scan flops have no asynchronous reset, so apart from the
reset synchronizers every control flop has a synchronous reset, and data
registers that are written before they are read have none. Each partition
receives its own registered copy of the fabric reset. The only clock-domain
crossing is the timebase tick, a toggle from the reference domain taken
through a two-flop synchronizer. What a reset of one domain alone does is
specified in the interface specification.

Units and pipelines
-------------------

Top
~~~

The AHB-Lite slave decodes one word access at a time. Accesses to a
partition go over the configuration bus (``cfg_*``) with one access
outstanding and insert wait states until the partition answers.

The timebase divides ``ref_clk`` by 100 and sends one tick per microsecond
to the fabric domain. The liveness monitor keeps a timeout counter of ticks
for each peer, takes up to four heartbeats per cycle, and watches the
``link_up`` bit of each peer's home port. Heartbeat and link events are
captured by top registers in the channel under their group and piped west to
the monitor, with a register stage at least every slice width.

The fence sequencer holds the master dead vector and the 64 epochs and takes
one decision per cycle in round-robin order. It refuses a revive while any
slice reports ``drain_busy`` for the peer or until the quiet time has passed
since the peer's death.

The broadcast spine carries one update word per cycle (``upd_*``). A decision
leaves the sequencer in cycle ``d``, passes two register stages in the top
(``d + 1``, ``d + 2``) and the input register of each partition (``d + 3``),
and is written into every shadow copy in cycle ``d + 4``. Cycles without a
decision carry the current state of one peer in turn, so every shadow copy
is rewritten every 64 cycles.

Slice
~~~~~

The request path has five register stages, so a header accepted on the north
pins in cycle ``n`` is driven on the south pins in cycle ``n + 5`` when
nothing stalls.

=========  ==========================================================================
Stage      Work
=========  ==========================================================================
IN         Skid buffer and input register of the 128-bit header
RMAP       Region map read, indexed by header bits 111:104
CHK        Permission check, remote or local, target peer, dead bit and epoch read
           together from the shadow copy, same-cycle fence taken as written
ALLOC      Entry allocation for remote loads and atomics, payload write, peer, epoch
           and index written into the header
OUT        Output register and skid buffer towards the crossbar
=========  ==========================================================================

The region map has a single port. In a cycle in which the configuration bus
accesses it, a request in IN that needs it waits there, and ``pg<g>_req_ready``
is held low for that cycle.

Allocation must accept a request every cycle. A pipelined find-first-free
keeps two free indices ready one cycle ahead and masks out the picks still in
flight. ALLOC allocates the entry as doomed and does not forward the request
when its peer is dead, when the update word of that cycle fences it, or when
its epoch has changed since CHK.

Valid, doomed, poisoned, peer and epoch of each entry are in flops. A decision
word with ``dead`` = 1 dooms every valid entry of its peer in one cycle, by a
6-bit compare over all entries that includes the entry being allocated and
excludes the entry being freed. The retire engine sends one error response
per cycle for the doomed entries and has priority on the north response port.

A response from the south passes when its entry is valid and not doomed, its
peer and epoch match the entry and the current epoch, and no update word of
that cycle fences its peer. The entry is freed in the cycle it passes. Each
payload word holds 57 data bits under a 7-bit extended Hamming code, and the
tag and return route are stored in both words so that one uncorrectable word
still leaves a good copy.

Pruner
~~~~~~

Each of the four lookup ports has a credit-based queue in front of one
central arbiter, and ``lk<g>_req_ready`` is a registered credit with no path
from another port's valid. The arbiter grants at most one lookup per bank and
at most one open per cycle. The crossbar is pipelined along the strip, and
every port-to-bank and bank-to-port path has the same number of register
stages (the near ones padded), so results return in order 8 cycles after the
grant. The prune stage removes the dead peers of the
pruner's shadow copy, counting a peer fenced in that cycle as dead, and adds
the 7-bit member count.

An open writes the pruned mask into the expected-mask macro, clears the
arrived mask and sets the reduction's open flag, which is kept in flops with
its 2-bit generation. Arrivals are taken one per cycle, and an open's clear
goes ahead of an arrival on the write port. One close stage applies the close
rules, tests and clears the open flag, and forwards the last write to each
macro, so a reduction closes exactly once. Every open passes once through
this stage. Each decision word with ``dead`` = 1 starts a sweep over the 64
reductions, and a decision during a sweep sets a flag for one more sweep.

Floorplan
---------

Cell area
~~~~~~~~~

Utilization counts standard cells without tap, fill and decap, plus macro
area, over the partition core, on the final database. The cores were first
sized from the synthesized cell area with 15 to 30% of growth for scan flops
(``SDFHx1`` is 0.365 um², 25% larger than ``DFFHQNx1``), the clock tree and
repair. The first routed runs measured the growth, and the table gives the
cores that the specification's targets then imply (DR-10).

=================================  =============================  ==============================
Figure                             Slice                          Pruner
=================================  =============================  ==============================
Synthesized cells                  21,922 (96 entries)            21,133
Final cells, cell area             24,202, 3,698.2 um²            24,427, 3,600.6 um²
Macros                             912.9 um²                      3,357.4 um²
Core built                         138.24 x 65.34 um              450.52 x 49.68 um
Utilization measured               51.0%                          31.1%
Utilization target                 54%                            48%
Core for the target                138.24 x 61.02 um (8,435 um²)  450.52 x 32.18 um (14,496 um²)
=================================  =============================  ==============================

The figures are from runs plf_slice-route-1 and plf_pruner-route-2.

The slice keeps its width, the slices' pitch along the row, and takes its
height from the area. Its north core edge lies on a multiple of both the row
height and the M4 pitch (2.16 um), so that the macros stand flush with it
with their pins on track. The nearest such core to 54% is 61.02 um tall
(54.7%), which makes the slice die 140.4 x 64.26 um instead of the 140.4 x
68.58 um built.

The pruner at its target is a strip 32.4 um tall (120 rows). That strip did
not route: the crossbar's buses and the banks' read data run along the strip
and use the horizontal layers alone, whose tracks follow the strip's height
(runs plf_pruner-route-1 and plf_pruner-route-3). The pruner is therefore
built 52.92 um tall, at 31.1%, and the miss is listed in ``signoff/pending``.

Outline and partitions
~~~~~~~~~~~~~~~~~~~~~~

The four slices stand in one row under their port groups, west to east in
group order, all in R0. The pruner strip runs under the slices from east of
the top region to the east end of the row, and the top region is in the
south-west corner next to the AHB-Lite pins. Each partition adds 1 to 2 um
of margin around its core, and the top keeps 12 rows (3.24 um) for the port
buffers along its north and south edges. The table gives the placement of
run plf-route-2.

================  ================  ================  =====================
Partition         x (um)            y (um)            Size (um)
================  ================  ================  =====================
``u_slice0``      0.43 to 140.83    68.58 to 137.16   140.4 x 68.58
``u_slice1``      146.88 to 287.28  68.58 to 137.16   140.4 x 68.58
``u_slice2``      293.33 to 433.73  68.58 to 137.16   140.4 x 68.58
``u_slice3``      439.78 to 580.18  68.58 to 137.16   140.4 x 68.58
``u_pruner``      127.44 to 580.14  3.78 to 56.70     452.7 x 52.92
top region        0.43 to 127.44    3.78 to 56.70     127.0 x 52.92
================  ================  ================  =====================

Partitions are placed on a grid of 0.432 um, a multiple of the site width
and of the pitch of the layer that carries their edge pins, so that those
pins stay on the top's tracks. The outline is 580.6 x 140.9 um (4.1:1). The
spine channel is 11.88 um, not 10 um, because the only path between the top
region and the rest of the block is the channel's 13.4 um stretch between
slice 0 and the pruner's west end, and global routing overflowed there at
10 um (run plf-grt-1). With the cores that the targets imply (Cell area), the
outline would be about 580.6 x 120 um (4.8:1). The specification's about 6:1
is not met by either, and this is listed in ``signoff/pending``.

The pruner's west end lies 13.4 um under slice 0. The lookup and arrival pins
of group 0 are placed at the east end of slice 0's span, so their stub to the
pruner stays short.

Channels
~~~~~~~~

The channels are 6.05 um between slices and 11.88 um between the slice row
and the pruner strip (run plf-route-2, measured by ``make check-channels``).
The top region abuts the pruner's west end. The specification's cap is 12 um. The
horizontal channel carries the spine, the configuration bus, the event
pipeline and the clock trunk. Its horizontal tracks are 10 / 0.036 = 277 on
M2, 10 / 0.048 = 208 on M4 and 10 / 0.064 = 156 on M6, about 640 in all (M8 is
the top's supply).

==============================================  =======
East-west nets at the west end of the channel   Nets
==============================================  =======
Update word                                     13
Configuration bus out                           46
Configuration return (one merged bus)           33
Link status and heartbeat events                44
Drain status of four slices                     28
Interrupts, hold-off, reset copies              11
Scan chains                                     16
Total                                           191
==============================================  =======

With a separate return bus from each partition instead of a merged one, the
total is 191 + 4 x 33 = 323 nets, still half the tracks.

Macros
~~~~~~

In a slice the three macros stand upright, flush with the north edge. A
column of the three would need 42.0 + 2 x 33.6 = 109.2 um. The region map
stands at about a third of the width with its pins west, towards the request
stages. The two payload macros stand back to back at about three fifths,
word 1 mirrored (MY) with its pins east. Every pin edge faces at least 5 um
of standard cells and never another macro, because it needs room for hold
buffers. Under the 42.0 um region map a band of at least 8 um (about 30 rows)
carries the request path and the entry table to the south edge, so a slice
core is never less than 50 um tall.

In the pruner the ten macros take ten equal slots of about 45 um along the
strip, in the order bank, bank, register file, bank, bank, bank, bank,
register file, bank, bank, all in R0 with their pins west into the logic of
their slot. The banks are flush with the north edge, leaving 10.8 um of rows
under them, and the register files are flush with the south edge, leaving
4.4 um above them.

Pins
~~~~

=======  ================================================================  =====  ======
Edge     Ports                                                             Pins   Layer
=======  ================================================================  =====  ======
north    ``pg<g>_req_*``, ``pg<g>_rsp_*``, 228 for each group above        912    M5
         slice ``g``
north    ``link_up[4g+3:4g]``, ``hb<g>_*``, 11 for each group over the     44     M7
         last 12 um of slice ``g``
south    ``xb<g>_*``, 228 for each group under slice ``g``                 912    M7
south    ``lk<g>_*``, ``red<g>_arr_*``, 108 for each group under slice     442    M5
         ``g``, and ``red_cls_*`` (10) at the middle
south    ``clk`` at the middle                                             1      M7
west     AHB-Lite (113), ``mgmt_irq``, ``ref_clk``, ``ref_rst_n``,         137    M4
         ``rst_n``, scan (20)
=======  ================================================================  =====  ======

A north or south pin that joins one partition pin is placed straight over or
under it. Pins whose net crosses a partition (the crossbar, link, heartbeat
and clock pins) are on M7, the one layer on which the top may route over a
partition, and the others face their partition pin on M5. With a free track
on either side, pins stand on every other track (0.096 um on M5, 0.128 um on
M7, where the tracks under the supply straps are also kept free), so a
group's 228 north pins need 22 um of its 140 um span and its 228 crossbar
pins about 34 um. The west pins are spread on M4 over the 68 um of the west
edge under slice 0.

Layers
~~~~~~

Partitions route and carry their supply on M1 to M6. The top routes on M1 to
M7 and puts its supply on M7 to M9. ASAP7 M7 is vertical, so the top can cross
a partition only from north to south, and every east-west top net runs in the
channel or in the top region. The crossbar ports of each slice cross the
channel and the pruner on M7 to their south pins (228 nets per slice).

Clock
~~~~~

``clk`` enters at the middle of the south edge (x = 292 um, under the gap
between slices 1 and 2) and climbs over the pruner on M7 to the channel.
The trunk runs from there both ways along the channel on M6, about 220 um
each way, with a wide wire and double spacing. The wide wire holds on M6 and M7 only: M2 to M7 allow only
rectangles, and a wide wire on M4 or M5 meets the default vias and the
partitions' M5 clock pins in shapes that the router cannot mend (run
plf-route-3), so the trunk takes double spacing alone there. Its width is
three times the minimum, not twice: the kit's rules forbid an M6 or M7 wire
whose width is an even multiple of the minimum (M6.W.3, M7.W.3), which the
double-width trunk broke where the router jogged it vertically on M6 (two
markers in run plf-route-4). This departs from the double width that the
plan first gave the trunk. The long nets of the register tree get double
spacing.

Each partition's flip-flops are balanced against the mean of the top's
registers on placement parasitics, counting the clock pin's arrival plus
the middle of the insertion delay in the partition's slow view. The trunk
reaches a slice's clock pin at about 245 to 260 ps at the slow corner and
the slice's own tree adds about 256 ps, more than the top's register tree
takes from the entry buffer. So the register tree hangs behind delay
buffers after the entry buffer, added until the top's mean comes within
12 ps of the latest partition, and an earlier partition then gets delay
buffers in front of its trunk leaf up to the same mean. Without the delay
in front of the register tree, the slices' flip-flops were clocked 35 to
45 ps after the top's registers (run plf-eco-2), and the flow's hold
repair at the clock tree stage inserted 2,443 buffers. With one delay
buffer it inserted 812 (run plf-route-11).

The balance on placement parasitics does not hold once the trunk is
routed. Timed flat on the routed top, slices 0 and 1 were clocked 19 ps
after the top's registers at SS and the pruner 31 ps after them, so the
north request headers into the western slices kept the least hold at FF
(+1.1 ps). The final ECO therefore gives the west branch, the two western
leaves and the pruner's branch, leaf and three delay buffers the SL flavour
(``flow/plf_eco/eco_swaps.txt``), which keeps every wire. The table gives
the mean arrival at each partition's flip-flops against the top's
registers (``make clock-report``), in ps.

=========  =================  =================
Group      SS, before/after   FF, before/after
=========  =================  =================
u_pruner   +31.1 / +12.1      +9.6 / +4.6
u_slice0   +19.4 / +0.8       +16.7 / +10.5
u_slice1   +19.8 / +1.1       +17.3 / +10.9
u_slice2   +0.7 / +0.7        +0.9 / +1.0
u_slice3   +1.7 / +1.7        +1.9 / +2.0
=========  =================  =================

Before is run plf-eco-4 and after is run plf-eco-5.

The top's port registers stand in the channel along the whole top, under
the ports they serve, while the register tree comes from the top region in
the west, so the tree builder left them up to 90 ps from their mean (run
plf-route-4). After the tree is built, every port register more than 20 ps
from the mean clock arrival of all the top's registers (the mean that
sign-off's port skew counts from) whose clock comes through buffers alone
moves to a leaf of its own, fed from a nearby net of the register tree that
is early enough, with delay buffers up to the mean. A register behind a
clock gate never moves. Up to commit 0a23492 the repair measured them
against the port registers' own mean, which lay 17.5 ps after the mean of
all registers in run plf-route-9. A port leaf serves at most 16 registers
of one 40 um square, since one BUFx12 over 44 AHB registers gave them
73.6 ps of clock slew at the slow corner on global-route parasitics. A
leaf that comes out more than 20 ps after the mean is built again from an
earlier tap, because the wire from a distant tap costs more than the 25 ps
that the choice allows for (the AHB leaves at the west edge came out 59 ps
late).

The scan lockup latches at the partitions take their clock from a lockup
leaf of each partition: five delay buffers behind the partition's trunk
leaf, in the channel beside its clock and scan pins. A latch that feeds a
partition's scan input stands there already; one that a partition's scan
output feeds and that feeds the top moves there. The latch then opens at
about 400 ps at the slow corner, after the data from the partition's scan
output or from a top register has arrived, and before the half cycle that
the next element needs. Left to the tree builder, the latches hung on
leaves up to 150 um away (clock slew 142.5 ps, run plf-route-4), and one
leaf opened its latch so late that the half-cycle path into u_slice3's scan
input missed setup by 17.1 ps in flat timing (run trial-0.9615-3).

At every level, each register that lies more than 60 um from the driver of
its clock net moves behind a repeater halfway along the wire
(``flow/common/clock_leaf_repeaters.tcl``), on the same net, so that only
its latency changes by one buffer. Leaves of the slice's gated response
clocks reached single flops 70 to 95 um away (64.9 ps of clock slew against
60 ps, run plf_slice-route-2), and a leaf of the top's register tree ran
133 um along the channel's register band (89.4 ps, run plf-route-5).

The tree builder places a leaf buffer at a point of its H-tree, not among
its registers. At the top and in the pruner, each leaf buffer that stands
more than half a cluster's diameter (10 um) from the centre of its
registers moves to that centre before the repeaters above are placed
(``flow/common/clock_leaf_centre.tcl``). A liveness leaf 31 um from all of
its registers was routed through M6 and M7 for 245 um (273.2 ps of clock
slew, run plf-eco-6), and a pruner bank's read leaf 35 um from its ten
registers gave 95.7 ps (run plf_pruner-route-5). The pruner then moves a
register that stays on a branch net, or more than 20 um and three times
its leaf's median from its leaf buffer, to the nearest leaf buffer of its
own clock and gate (``flow/plf_pruner/cts_repair.tcl``). The slice keeps
its tree as built.

The slice's leaf repeaters are BUFx4 of R flavour while its tree is built,
and a final ECO on the routed slice swaps them to the L flavour
(``flow/common/eco_leaf_flavour.tcl``), which has the same footprint. The
port registers behind them then lie at most 35.6 ps from the mean arrival at
the slow corner, against 49.0 ps with R repeaters. The limit is 5% of the
period, so at the second stepping's 961.5 ps it is 48.08 ps, which the R
repeaters missed (runs plf_slice-stepping2-1 and plf_slice-eco-3).

The partitions' clock pins face the channel (slices at the middle of their
south edge, the pruner on its north edge near x = 292 um), and the top
region takes its clock at its north edge. SRAM clock pins join the register
tree, not a tree of their own. ``ref_clk`` enters on the west edge and stays in the top region.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Each partition ends its grid on M6 straps, which are its supply pins. The top
has rails on M1 and M2 and straps on M7 (vertical), M8 and M9, and its M7
straps reach the partitions' M6 straps through vias. The top is fed at source
points along its M9 straps under each bump pad. M8 and M9 carry no signal, so
their straps are the widest that the rules allow, 2.0 um every 6 um for each
net; M7, which the top also routes on, keeps 0.544 um every 10.8 um, since
straps of 0.288 um every 2.7 um overflowed global routing in a trial (run
plf-route-5).

The drops of the levels add, so the 3% budget is split as 0.5% within each
partition (3.2 mV at 0.63 V) and 2.5% for the top (15.8 mV). At an estimated
3 mW per SRAM the 22 macros draw 66 mW (105 mA), about 0.8 W/mm² over the
579.7 x 139.9 um core. A slice's three macros draw 9 mW and the pruner's ten
draw 30 mW. Logic power comes from the workload run of the testbench. Single
source points on M9 would put the top over its share at this density.

Budgets
-------

Request path and spine
~~~~~~~~~~~~~~~~~~~~~~

The request path is 5 cycles from north pins to south pins, the region map
read included. IN sits near the north edge and OUT near the south edge, so the
only long wires on the path are the 2.2 um from the north pins and the 48 um
crossing of the channel and pruner on M7.

A fence decision reaches every partition's shadow copy 4 cycles after the
sequencer's decision, in the same cycle everywhere. The first top stage sits
at the east end of the top region and the second in the channel at x = 292 um,
so the longest segment, from the second stage to slice 0 or slice 3, is about
220 um.

Port budgets
~~~~~~~~~~~~

Port delays are a share of the period, counted from the mean clock arrival at
the port registers. Ports are driven by ``BUFx2_ASAP7_75t_R`` and loaded with
5 fF.

==========================================  =====  ===========  ============
Interface                                   Share  At 1.0 GHz   At 1.04 GHz
==========================================  =====  ===========  ============
North request and response                  35%    350 ps       336.5 ps
South crossbar, lookup, arrival and close   40%    400 ps       384.6 ps
Link status and heartbeat                   45%    450 ps       432.7 ps
AHB-Lite and interrupt                      55%    550 ps       528.8 ps
Scan ports in shift mode (10 ns)            40%    4,000 ps     4,000 ps
Any other port                              35%    350 ps       336.5 ps
==========================================  =====  ===========  ============

The partitions' port budgets are derived from this table and the top
floorplan and kept in each partition's own configuration. A partition's input
budget is the top's share plus the delay of the top's register and wire in
front of its pin, and its output budget is found in the same way.

Placed timing and ECO margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty, must be within 5% of the period (50 ps at 1.0 GHz) before
routing starts. Longer paths are fixed in the RTL.

The ECO revision needs 1.000 - 0.9615 = 38.5 ps on every path. A Vt swap
gains about 15% of a cell delay, 3.5 to 4.8 ps for slow-corner cell delays of
an estimated 23 to 32 ps, so a path at zero slack needs 8 to 11 swaps. The ECO
may change 4% of the instances of a level. The table uses the cell estimates,
and the counts grow with the final instance count.

==========  ==========  ====================  ==========================
Level       Cells       4% of the cells       Zero-slack paths covered
==========  ==========  ====================  ==========================
slice       19,000      760                   69 to 95
pruner      21,000      840                   76 to 105
top         12,000      480                   44 to 60
==========  ==========  ====================  ==========================

A base repaired to zero slack can leave hundreds of such paths. The base flow
therefore repairs setup with a 40 ps margin (a flow setting, not in the SDC),
which covers the 38.5 ps with 1.5 ps to spare. It keeps SLVT at or below 24%
at each level, so that the ECO, changing at most 4% of instances, cannot pass
the specification's 28%. Before freeze the routed base is timed at 0.9615 ns
to count, per level, the endpoints that the ECO must fix.

Test and ECO
------------

Full scan uses ``SDFH`` flops, swapped in by a database script after
synthesis, with chains stitched by placement. Each partition declares eight
scan inputs and eight scan outputs in its RTL. Each of the eight chains on
``clk`` enters at the west edge, passes the top region, slices 0 to 3 and the
pruner, and returns to the west edge, with a lockup latch at each partition
boundary. The reference domain has its own chain on ``ref_clk``. If 22% of
the 109,000 cells are flops, as in the pruner's first synthesis, a chain
holds about 3,000 flops and a full load takes about 30 us at 100 MHz. Clock
gates are ``ICGx1`` cells with their test enable on ``scan_mode``. A shift
simulation flushes every chain.

The ECO revision (the second stepping) has a sign-off configuration of its
own at each level (``signoff/LEVEL_stepping2.toml``), which shares the base's
settings (``signoff/LEVEL.design.toml``) and the same locked limits, sets the
period to 0.9615 ns, and adds a ``[frozen]`` table that holds the ports, the
logic, the clock tree, the placement, the pins and every routing layer of the
base. Its goals are the period and at most 4% of the cells changed. Each round
is a script on the routed base database (``eco/vt_swap.tcl``, run by ``make
stepping2-LEVEL``). It reads the base's sign-off parasitics, and for each
endpoint under a 5 ps setup target at the slow corner it gives one cell of
the path the next faster threshold voltage (R to L, L to SL) of the same
footprint, the cell that gains the most, so long as the level's worst hold at
the fast corner stays at 3 ps or its base figure. Such a swap moves no cell
and no wire, so the base's parasitics stay valid. The round then runs the
flow's final report and GDS on its database, and a partition writes its views
for the top's round. Each round records the instances changed and the SLVT
share in its run record.

A path from a top input to a partition is timed by neither round in full:
the partition's round times it against the partition's port budget, and
the top's round through the partition's view. The flat timing across the
levels (``make flat-timing-stepping2``) times it whole, with the top's port
budgets counted from the mean clock arrival at the top's own registers, as
the top's sign-off counts them (since the commit of run trial-0.9615-7;
before, from the mean of every register, the partitions' included, 33 to
40 ps later at the slow corner). Where that fails at
an endpoint inside a partition, the partition's round ends with a
flat-timing gain round (``eco/flat_gain.tcl``), which reads the endpoint and
the gain it needs (the flat miss plus the 5 ps target) from
``eco/stepping2_gains_LEVEL.txt``. It swaps only the cells of the endpoint's
own chain, those whose output drives nothing but the next pin of the path,
so that no other endpoint's timing moves, nor the hold that the view asks
at the partition's pin; then the partition's views and the top's round are
made again. In run plf_slice-stepping2-4 it took the slice's egress skid
gate enable up by 25.8 ps and its response gate enable by 13.3 ps, and the
flat timing of run plf-stepping2-3 passes.

The base revision is tagged as the rollback point
(``base-1.0ghz``) once every level of it passes sign-off or is open only on
rows whose reason lies in the sign-off command itself ('tool:'). The top's
``ir`` rows are such rows.

The top's base ends on a final ECO on its routed database (``make
final-eco-plf``), and since run plf-route-8 that ECO has a hold round of the
same script: it extracts the parasitics of the routed database, and for each
endpoint under 3 ps of hold at the fast corner, in the flow mode of the
constraints (functional and shift paths together), it gives one data-side
cell of the path, the launching register included, the next slower
threshold voltage (SL to L, L to R), the cell that gains the most, so long
as every path through it keeps 45 ps of setup at the slow corner: the
second stepping's 38.5 ps cut and 6.5 ps to spare. The flow's own hold
repair inserts buffers before detailed routing, and the top's routed
parasitics have left a few endpoints a few picoseconds under hold after it
(25 endpoints, 5.7 ps at worst, in an earlier build on the same views,
whose database was lost with its machine before it was recorded).

A build of a level remakes the same database at the same thread count
(``NUM_CORES`` is pinned for each level). The top's flow scripts once sorted
lists of database objects by their handles' text, which holds a memory
address, so the top's register groups, and with them its placement, changed
at each build (runs plf-route-7 to plf-route-9). They order such lists by
name (``flow/plf/object_order.tcl``) since commit 0a23492, and three builds
of the top gave the same database through the clock tree. Scripts shared
with the partitions (``cts_scan_order.tcl``, ``cts_macro_clocks.tcl``,
``eco/vt_swap.tcl``) still sort some lists of database objects that way;
there the order decides only between equal choices, and they are left until
the partitions are rebuilt.

The slice's final ECO (``make views-plf_slice``) has a hold round of the
same script too, in each sign-off mode at the fast corner, with a target of
10 ps. Timed flat at the top, hold inside a slice reads worse than in the
slice alone, because the top's tree drives the slice's clock pin: in run
plf-route-8 the worst hold inside slices 0 and 1 read -2.2 ps flat, where
the slice alone read +4.9 ps. The round leaves that margin in the slice,
with the same 45 ps setup floor.

The top's final ECO has a port skew round ahead of its hold round
(``eco/port_skew.tcl``). Sign-off holds the registers on the top's port
paths within 5% of the period of the mean clock arrival of all registers on
the clock (50 ps, and 48.08 ps at the second stepping), and the clock tree
repair balances them on placement parasitics. Once routed they spread to
63.4 ps in run plf-route-8 and 54.1 ps in run plf-route-9, mostly late as a
group, because the repair then balanced them against their own mean. The round
reads the routed parasitics and works at the slow corner with a target of
38 ps. In each step it tries the clock buffers and clock gates on the paths
of the twelve registers farthest beyond the target, in a faster flavour for
a late register and a slower one for an early one. It also tries the clock
buffers and gates that clock no port register but at least 40 registers,
in the flavour that moves the mean towards the farthest register. It keeps
the swap that most lowers the sum of the squared distances beyond the
target, so long as the widest distance does not grow, the worst setup stays
at 20 ps or its value before, and the worst hold at -10 ps or its value
before, which the hold round then mends. The trunk to the partitions and the
scan lockup leaves are not touched. In run plf-eco-1 it took the spread
from 54.1 to 38.5 ps in 18 swaps, and sign-off read 37.5, 39.3 and 41.8 ps
at SS, TT and FF. Since commit 0a23492 the clock tree repair balances the
port registers against the mean of all the top's registers, the round's
own reference: in run plf-route-10 they spread 44.6 ps before the round,
and after its one swap sign-off read 33.9, 26.2 and 26.2 ps (run
plf-eco-2).

RTL freeze
----------

The RTL is frozen as it stands at commit 8c3af53 (``rtl/`` unchanged since
commit 0096584, ``ENTRIES`` = 96). From here on an RTL change needs a reason
from a report, a review or a failing test, and it gets the same review as the
plan. Coverage (90% of lines and branches) is now among the checks that CI
runs on every landing.

The first routed runs call for one more RTL change, which is not made: a
pruner whose crossbar and masks fit the 48% strip. The lanes tried in run
plf_pruner-route-3 cut the buses along the strip by a third but did not
route, so the pruner stays as it is until a design that routes is found.

The outline that the final utilizations imply is given under Floorplan, and
it joins the targets with this freeze.
