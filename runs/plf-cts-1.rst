plf-cts-1: clock tree of the top with the partitions as sinks
=============================================================

The top was taken through its clock tree on trial partition views: the pruner
at its final shape (452.7 x 52.92 um) and a slice abstract of the final shape
(140.4 x 68.58 um) whose Liberty views were written from the slice's clock
tree database. The outline came out at 580.6 x 136.1 um. Every figure is an
estimate on those views.

The first tree was the stock one, with the five partition clock pins left on
the clock net. The tree builder takes their insertion delay from the Liberty
views (up to 331 ps in the pruner) and balanced the register tree against it
with a string of 275 delay buffers::

  [INFO CTS-0011]  Clock net "clk" for macros has 36 sinks.
  23.2 2512.6 ^ delaybuf_274_clk/Y (BUFx12_ASAP7_75t_L)
  -2494.9   slack (VIOLATED)

The registers were then clocked 2.6 ns late, and 5,508 endpoints missed
setup. The partition clock pins are now taken off the clock net before the
tree is built (``flow/common/cts_prepare.tcl``, as the partitions do with
their SRAMs), and ``flow/plf/cts_repair.tcl`` feeds them after it through a
trunk of its own: a buffer at the clock pin, a root buffer in the channel
above it, a branch buffer for each side and for the pruner, and a leaf buffer
in the channel in front of each partition pin. The trunk's long nets get a
rule of double width and spacing. Every partition pin is then three buffers
from the port, and its flip-flops land near the top's own registers.

========================================  =================  =================
Figure (slow corner)                      Partitions on the  Partitions fed by
                                          tree               the trunk
========================================  =================  =================
Latency of the top's registers            up to 2,696 ps     439 to 587 ps
Latency at the slice clock pins           not reached        264 to 271 ps
Slice flip-flops (pin plus view)          not reached        568 to 574 ps
Pruner flip-flops (pin plus view)         not reached        533 ps
Worst setup before repair                 -2,420 ps          -288 ps
Worst setup after repair (flow mode)      not repaired       -36.6 ps
Worst hold after repair, slow and fast    not repaired       +17.2, +10.0 ps
========================================  =================  =================

Two more faults showed in the same trials. The clock port is driven by the
constraints' ``BUFx2``, and with two long loads on its net its slew was
226 ps, so the trunk script now puts a buffer at the pin and hands every load
to it (16 ps after that). The joint setup and hold repair also gave up on the
AHB inputs, whose registers are clocked about 100 ps after the mean at the
fast corner, and left 661 endpoints at -92 ps. A hold pass of its own closed
them with 151 buffers, so the script repeats hold repair on its own when
misses are left.

The remaining setup misses in the flow mode are the paths from ``scan_en``
across the die and into the reference domain, which exist in neither signed
mode. The route gate (``flow/plf/route_gate.tcl``) judges setup with the
scan controls held off and hold with them free.

The port budgets count from the mean clock arrival at the top's registers,
and that mean moved from 490 ps to 623 ps between two trials with the same
tree settings, once the scan chains' lockup latches had joined the tree. With
a fixed trunk the partitions' flip-flops then ran 50 to 90 ps ahead of the
mean, and the slices' north response outputs missed hold. The repair script
now adds delay buffers in front of each partition's leaf buffer until the
arrival at its clock pin plus the middle of its view's insertion delay comes
within 12 ps of the mean::

  [INFO FLW-0986] u_pruner: 7 delay buffers, clock pin at 369.9 ps, flip-flops at about 624.9 ps against the top's 623.4 ps.
  [INFO FLW-0986] u_slice0: 5 delay buffers, clock pin at 391.8 ps, flip-flops at about 632.2 ps against the top's 623.4 ps.

The scan chains left one lockup latch 143 um from the slice scan input it
feeds, on a half-cycle path in the functional mode (-33.5 ps at global
route). ``flow/plf/cts_prepare.tcl`` moves every lockup latch that feeds a
partition next to that pin before the tree is built, and the functional-mode
setup at global route went to +34.1 ps.

Open: the stock register tree spreads the top's own registers over 150 ps at
the slow corner (570 to 729 ps in the last trial), and the AHB and event
registers at the ports sit up to 100 ps from the mean.
