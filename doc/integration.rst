Nasturtium-PLF integration notes
================================

Nasturtium-PLF is a hard block of 580.6 x 140.9 um that sits between the
port-group row on its north side and the crossbar on its south side. It is
delivered in two revisions with the same pins, outline and floorplan: the
base revision at 1.0 GHz and the ECO revision at 1.04 GHz. The ports,
header formats and registers are given in the interface specification, and
the floorplan and budgets in the implementation plan.

The layout delivered with this release is of one RTL in both revisions:
slice, pruner and top (with the five partitions as hardened blocks) are
laid out once each, and the ECO revision is made on that base. The slice
and the pruner pass sign-off in both revisions. The top passes every
sign-off check in both revisions except the two static IR drop rows, which
stay open because the sign-off analysis puts each partition supply pin's
current on one node (5.01% and 7.89% in the base, against 2.5%); the
project's own analysis with the current spread along the pins reads 1.30%
and 0.83%. The top, and so the block as a whole, is therefore not signed
off in either revision. The README gives, under Status, each level's
verdict, its runs and the commit from which the figures come. The outline
and pins below are those of the floorplan that every layout of the block
has used.

Edges and pins
--------------

The pins of each port group lie over or under that group's slice, with group
0 at the west end. Port delays are a share of the clock period, counted from
the mean clock arrival at the block's port registers. The share in the table
is what your logic outside the block may use. Inputs are timed as driven by
``BUFx2_ASAP7_75t_R`` and outputs as loaded with 5 fF.

========  =====================================================  ================
Edge      Ports                                                  Outside share
========  =====================================================  ================
north     ``pg<g>_req_*``, ``pg<g>_rsp_*`` above slice ``g``     35%
north     ``link_up[4g+3:4g]``, ``hb<g>_*`` above slice ``g``    45%
south     ``xb<g>_req_*``, ``xb<g>_rsp_*`` under slice ``g``     40%
south     ``lk<g>_*``, ``red<g>_arr_*`` under slice ``g``        40%
south     ``red_cls_*`` at the middle                            40%
south     ``clk`` at the middle (x about 292 um)                 none
west      ``ahb_*``, ``mgmt_irq``                                55%
west      ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``  40% of 10 ns
west      ``ref_clk``, ``ref_rst_n``, ``rst_n``                  asynchronous
========  =====================================================  ================

The crossbar pins (``xb<g>_*``), ``link_up``, ``hb<g>_*`` and ``clk`` are on
M7, the other north and south pins on M5, and the west pins on M4. The
lookup and arrival pins of group 0 sit at the east end of slice 0's span,
where the pruner begins. The block routes up to M7 and uses M7 to M9 for its
supply, and it is fed from bump positions on M9. Its M8 and M9 straps are
2.0 um wide, every 6 um for each net, VDD and VSS alternating every 3 um; M8
and M9 carry no signal, and the bump map is ``signoff/plf_bumps.toml`` (16 um
pads at a pitch of 43.2 um).

Clocks and resets
-----------------

=============  ==========================================================
Port           Use
=============  ==========================================================
``clk``        Fabric clock, 1.0 GHz (1.04 GHz in the ECO revision). Every
               port is synchronous to it except the clocks, the resets,
               ``scan_in[8]`` and ``scan_out[8]``.
``ref_clk``    Reference clock, 100 MHz, asynchronous to ``clk``
``rst_n``      Fabric reset, active low
``ref_rst_n``  Reference reset, active low
=============  ==========================================================

The AHB-Lite bus runs on ``clk``, so the management fabric must provide it
on the fabric clock or cross into it outside the block. ``ref_clk`` must be
100 MHz, because the block divides it by 100 into the one-microsecond tick
on which every timeout and the quiet time are counted.

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Inside the block the reset is synchronous, so ``clk`` must
run while ``rst_n`` is low. No port accepts a transfer while its domain is
in reset. After a fabric reset the block clears its region maps and group
banks, one word per cycle for 256 cycles, and keeps its request, lookup and
arrival ports closed meanwhile. You can reset either domain alone. A
reference reset only stops the tick, so no peer can time out while it lasts.

Note that ``ahb_hreadyout`` stays low while ``rst_n`` is asserted, whereas
the AHB-Lite convention has a slave drive it high in reset. The management
fabric must therefore not select the block (``ahb_hsel``) while ``rst_n`` is
asserted, or its bus will stall.

Scan and modes
--------------

==========  ===========  =============
Mode        ``scan_en``  ``scan_mode``
==========  ===========  =============
functional  0            0
scan shift  1            1
==========  ===========  =============

There are nine chains. ``scan_in[7:0]`` and ``scan_out[7:0]`` are shifted on
``clk`` and run through the top and all five partitions, and
``scan_in[8]`` and ``scan_out[8]`` carry the reference domain on
``ref_clk``. Both clocks shift at 100 MHz. ``scan_mode`` enables every clock
gate. On the routed top (run plf-route-4) the fabric chains hold 3,343
(chains 0 to 4, which invert), 3,342 (5 and 6) and 3,308 (7) flip-flops, with
a lockup latch at each partition boundary, and the reference chain 8; each
was flushed on the final netlists by ``make shift-plf``.

Interrupt
---------

``mgmt_irq`` is active high and level-sensitive. It is high while any bit of
``IRQ_STATUS`` that is enabled in ``IRQ_ENABLE`` is set. Its sources are a
death decided, a revive refused, each slice's status (a store dropped, an
uncorrectable payload word, a poisoned entry) and the pruner's refused open.
Software clears the slice and pruner sources in their own ``STATUS``
registers, and the top sources in ``IRQ_STATUS``.

Programming after reset
-----------------------

The block needs one figure from the fabric's designers: the longest time a
response can live in the fabric, in microseconds, which is written to
``QUIET``. ``QUIET`` resets to 65535, so until software writes it the block
holds off requests for about 65.5 ms after a fabric reset. A value that is
too small lets a response from before the reset, or from before a revive,
match a new entry.

After a fabric reset, program the block in this order:

#. Wait until the clearing after ``rst_n`` has ended (256 cycles of
   ``clk``), then write the region map of each slice (``0x4000 + 0x1000 g``,
   word ``r`` at ``+ 4r``).
#. Write the group words that are in use, the low half at ``0x8000 + 8k``
   and then the high half at ``+ 4``.
#. Write ``HOME0`` to ``HOME7``, ``TIMEOUT`` and ``IRQ_ENABLE``.
#. Write ``QUIET``. The hold-off ends once ``QUIET + 1`` ticks have passed
   since the reset, and ``HOLDOFF`` then reads 0 and requests are accepted.
#. Write ``MONITOR_LO`` and ``MONITOR_HI`` once the peers' links are up and
   their heartbeats arrive.

Region maps go first because every request accepted after the hold-off uses
them. Monitoring goes last because a monitored peer whose home link is down
is fenced as soon as it is enabled, and one whose heartbeats have not started
``TIMEOUT`` ticks later.
After a reference reset alone nothing needs to be written again.

Hand-off views
--------------

You build the views of the base revision with ``make views-plf``, into
``build/plf/views``, and those of the ECO revision with ``make
views-stepping2-plf``, into ``build/plf/views-stepping2``. Each target
writes these files:

=====================================================  =========================================================
File                                                   Contents
=====================================================  =========================================================
``plf.gds``                                            Layout of the top with its five partitions and 22 macros
``plf.lef``                                            Abstract with outline, pins, routing blockages to M7 and
                                                       supply on M9
``plf_slow.lib``, ``plf_typ.lib``, ``plf_fast.lib``    Timing model of the block, one file for each corner
``plf.v``                                              Gate-level netlist of the top, with the partitions as
                                                       instances
``plf.spef``                                           Parasitics of the top's own nets
``plf_func.sdc``, ``plf_shift.sdc``                    Constraints of the top in functional and scan shift modes
=====================================================  =========================================================

Each Liberty view is written in a session of its own with only that
corner's libraries and partition views loaded, and from constraints without
input drivers, so that the fast view carries the fast corner's
clock-to-output and no driver delay is counted into its arcs.

The partitions' views (``LEVEL.lef``, ``LEVEL.gds``, ``LEVEL.v``,
``LEVEL.spef`` and a Liberty file for each corner) come from ``make
views-plf_slice`` and ``make views-plf_pruner`` into ``build/LEVEL/views``,
and for the ECO revision from ``make stepping2-plf_slice`` and ``make
stepping2-plf_pruner`` into ``build/LEVEL/views-stepping2``.

The SRAM macros are the kit's ``fakeram7`` and ``fakeregfile`` models, whose
Liberty views have only a typical corner. Every timing and power figure that
rests on them is an estimate.

Revisions
---------

==========  ===========  ===============================================================
Revision    ``clk``      Made from
==========  ===========  ===============================================================
base        1.0 GHz      The frozen RTL and flow, tagged as the rollback point once it
                         passes sign-off
ECO         1.04 GHz     The routed base database, by timing ECO rounds
==========  ===========  ===============================================================

The ECO revision keeps the RTL, netlist function, pins, floorplan, macros,
power grid and clock tree of the base. Its rounds only resize, swap Vt,
buffer or move data-path cells, at most 4% of the standard-cell instances of
each level, and each round is proved equivalent to the base netlist. The
outline and pins in the LEF are the same for both revisions, so the chip
floorplan needs no change between them. The port shares stay as in the table
above and scale with the period, and a tick stays one microsecond.
