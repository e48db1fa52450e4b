plf_pruner-route-6: leaves centred, clock slew met, hold missed at the configuration inputs
===========================================================================================

The pruner was made again from its clock tree stage by ``make
views-plf_pruner`` at commit 70996c9, on 8 threads: each leaf buffer more
than 10 um from the centre of its registers moved there (34 leaves,
``flow/common/clock_leaf_centre.tcl``) before the re-home rule, which then
moved 12 registers. Global routing had no overflow (3 min 4 s), and
detailed routing took 38 min 45 s, 17.8 GB at peak, with these markers
after each pass::

  13807, 2557, 1915, 94, 8, 7, 7, 0

``signoff run signoff/plf_pruner.toml -j 4 --record``::

  SIGNOFF FAIL plf_pruner-base (not signed off): 25 passed; failed: slack, clocks

  fail hold/func/SS: -0.000854 ns (at least 0), scan_in[3] to g_prune[1].u_prune.response_mask[38]$_DFF_P_/SI; 1 of 10132 endpoints miss
  fail hold/func/FF: -0.004082 ns (at least 0), cfg_wdata[5] to u_config.access_data_q[5]$_DFF_P_/D; 17 of 10132 endpoints miss, by 0.04108 ns in all
  fail pending/slew/*/TT: nothing fails under the pending row plf_pruner:clocks:slew/*/TT: remove the row

No register clock pin is over the slew limit any more, so the ``clocks``
item fails only because its pending row has nothing left to cover. Setup is
+38.6 ps at SS.

Cause of the hold misses. The capture registers ``u_config.access_data_q``
hang behind the clock gate ``u_config.u_access_gate``, which stands 107 um
from its leaf buffer ``clkbuf_leaf_0_clk``. Its clock pin sees 125 ps of
slew at TT, and the gate's output comes 72 ps after its input at FF, so the
registers are clocked 56 ps after the register from which the input delays
count. The repair's 10 ps of hold margin at global route did not cover the
difference on sign-off's parasitics. The scan input ``scan_in[3]`` misses by
0.9 ps at SS behind the same kind of late gated clock.

Fix (run plf_pruner-route-7): the leaf repeaters that the slice and the top
use (a repeater halfway along each wire longer than 60 um to a register or
clock gate, here of the L flavour), and a hold margin of 20 ps in the
pruner's repair. Both are synthesis inputs of the pruner.
