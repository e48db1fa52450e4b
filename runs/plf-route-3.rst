plf-route-3: the top's detailed routing held by rectangle-only markers
======================================================================

The top of run plf-route-2 was routed again from its global route by
``make route-plf`` on commit 7d012d9, with the same views (runs
plf_slice-route-1 and plf_pruner-route-2) and 8 threads. Global routing and
its repair gave the figures of plf-route-2 again (functional setup +41.2 ps
at the slow corner, hold +10.0 ps at the fast one).

Detailed routing, markers after each pass::

  18355, 4813, 4228, 927, 544, 415, 341, 296, 277, 274, 254, 250

Passes 8 to 12 took about 4 minutes each and mended almost nothing. The
router's report after pass 10 (``5_route_drc.rpt-10.rpt``) held 254 markers:

==================  ==========  ===============================================
Type                Markers     Where
==================  ==========  ===============================================
Rect Only           222         183 on M5, 36 on M4, 3 on M7
Short               19          M3, M4
Metal Spacing       10          M3, M4
EOL keep-out        3           M2
==================  ==========  ===============================================

Every rectangle-only marker lies on a clock net that carried the top's
non-default rule (double width and double spacing on M4 to M7): the 44 nets
of the trunk and of the register tree whose boxes span more than 50 um, for
instance ``clknet_3_3_1_clk_regs`` (27), ``clknet_leaf_56_clk_regs`` (21)
and ``clock_trunk_west_out`` (12); the three on M7 are at the ``clk`` port's
pin. ASAP7 allows only rectangles on M2 to M7 (``LEF58_RECTONLY``), and a
wire of double width (0.048 um on M4 and M5) meets a default via or a pin of
0.024 um in a T or an L. The router cannot widen the via or the pin, so these
markers stay to its last pass, which at 4 minutes a pass would have been
about three hours later. The run was stopped after pass 12.

Fix (``flow/plf/cts_repair.tcl``): the double width stays on the trunk, as
the plan draws it, and only on M6 and M7, whose default vias fit inside a
wire of double width (VIA56 and VIA67 enclose at most 0.027 um from the cut,
against 0.032 um of half width). M4 and M5 keep the default width and get
double spacing. The ``clk`` port's own net, from the pin to the entry buffer
beside it, takes the default rule. The register tree's long nets, which the
plan does not put on the trunk, get double spacing only. The top is built
again from its floorplan, because the script is one of the floorplan stage's
inputs. Nothing of this run was signed off.
