plf-cts-2: trials of the top's grid, clock repair and global routing
====================================================================

Scratch trials of the top from synthesis to global routing, on partition
views written from the partitions' clock tree databases (``4_cts.odb``, the
committed flow of commit 5dc57db rebuilt on this machine) instead of their
routed ones, with 8 threads. They judged the changes of commits 07ce8d0 and
the global-route adjustment that followed; the databases were scratch and
are not kept. Clock arrivals are at the slow corner on placement
parasitics, from ``flow/plf/clock_report.tcl`` and an sta script over the
port registers (those that a data port reaches through logic alone).

Grid: M7 straps at 2.7 um
-------------------------

With M8 and M9 straps of 2.0 um every 6 um for each net, the M7 straps of
run plf-grid-1's best variant (0.288 um every 2.7 um) left global routing
with overflow after its 30 extra iterations::

  M2 5, M4 5, M6 26 (Total 36; M6 10.6% used, M7 13.8%)

The M7 straps' vias down to the M2 rails stand in M3 to M6 at every
crossing, so the denser M7 takes M6 as well as M7. With M7 kept at 0.544 um
every 10.8 um and the same M8 and M9, global routing of the same netlist
ended with no overflow. ``flow/plf/pdn.tcl`` keeps M7 as it was and takes
the new M8 and M9.

Clock repair
------------

The trunk's rule at three times the minimum width on M6 and M7 built and
routed globally without error.

Lockup latches: 11 and 12 clock leaves (two trials) reached a lockup latch
60.8 to 121.2 um from their buffer, on the top region's, the liveness
banks' and the configuration bus's clocks; each got a BUFx4 repeater
halfway.

Port registers: 133 port registers. In the first trial, before any move,
their arrivals spread from -45.1 ps (``u_events1`` capture registers) to
+23.9 ps (``u_ahb_slave``) around their mean of 460.0 ps. A first version
hung every outlier on a leaf of the trunk: its branches are early (the
partitions' clock pins at 173 to 240 ps), so each leaf took 12 to 16 delay
buffers, two groups still ended 45 to 55 ps early with 16, and the new load
on the west branch moved slice 0's clock pin by 38 ps. The committed
version feeds each outlying group (one block of the top in a square of
40 um) from the nearest net of the register tree that is early enough: in a
trial whose tree came out 95 ps slower than the first one's (the
placement differed), 123 of 133 port registers moved onto 14 new leaves
with 0 to 3 delay buffers each, and the port registers then spread from
-26.0 ps to +10.0 ps around their mean at the slow corner and from
-11.2 ps to +8.5 ps at the fast corner, against sign-off's 30 ps.

Global routing
--------------

With the committed clock repair, global routing at the platform's
adjustment of 0.25 on M2 to M7 ended with 11 gcells of overflow (M4 3, M6
7, M7 1), all at the mouth of the channel by the pruner's west end
(x = 127 um, y = 48 to 67 um), where every net between the top region and
the rest of the top passes; M4 to M7 were at most 27% used over the top.
With M4 to M7 at 0.15 (``flow/plf/fastroute.tcl``; set at the floorplan,
so the trial set it again before global routing) the same database routed
with no overflow after 6 extra iterations, and the route gate read::

  Functional mode, corner slow: worst setup 2.2 ps, setup TNS 0.0 ps
  Functional mode, corner fast: worst setup 208.4 ps, setup TNS 0.0 ps
  Flow mode, corner slow: worst hold 18.6 ps
  Flow mode, corner fast: worst hold 9.7 ps

Placement
---------

One trial stopped in detailed placement with ``DPL-0008``: the register
``u_spine.drain_peer_capture[14]`` stood 26 nm west of its band
(``u_slice2_registers``), whose side lay between two sites. The bands of
``flow/plf/regions.tcl`` now have their sides on the site grid; the trial
then placed without error.
