plf_pruner-route-5: the pruner with the register re-home rule, clock slew still over the limit
==============================================================================================

The pruner was built again from synthesis by ``make views-plf_pruner`` at
commit b38592a, on 8 threads, with the clock tree rule of
``flow/plf_pruner/cts_repair.tcl``: a register left on a branch net, or more
than 20 um and three times its leaf's median from its leaf buffer, moves to
the nearest leaf buffer of its own clock and gate. It moved 10 registers,
the three pins of run plf_pruner-route-4 among them. Global routing had no
overflow, and detailed routing took 38 min 51 s, 21.4 GB at peak, with these
markers after each pass::

  13905, 2672, 1911, 86, 15, 9, 0

``signoff run signoff/plf_pruner.toml -j 4 --record``::

  SIGNOFF OPEN plf_pruner-base (not signed off): 26 passed; open: clocks

  fail slew/func/TT: 95.654 ps (at most 60), g_bank[4].u_bank.read_data[62]$_DFF_P_/CLK; 13 of 4674 pins over

Setup +30.4 ps (SS), hold +1.4 ps (FF), port skew 40.8 ps; every other check
passes.

Cause. The three pins of the earlier layout are now below the limit, and
two other leaves are over it. Timed at TT on sign-off's parasitics:

- ``clknet_3_3__leaf_g_bank[4].u_bank.read_clk`` has its buffer at
  (258.8, 49.5) um and its ten registers, ``read_data[47]`` to ``[62]``,
  33 to 37 um away at about (238, 35) um. All ten see 93.3 to 95.7 ps.
- ``clknet_3_7_0_g_prune[0].u_prune.count_clk`` has its buffer at
  (185.2, 7.4) um and its eight ``count_mask_q`` registers 35 to 45 um away
  at about (148, 10) um. Three see 60.2 to 60.7 ps.

The tree builder places a leaf buffer at a point of its H-tree, not among
the registers that it drives, and the re-home rule cannot help a leaf whose
registers are all equally far. The top's liveness leaves of run plf-eco-6
have the same cause. The fix is the rule of
``flow/common/clock_leaf_centre.tcl``, which moves such a leaf buffer to the
centre of its registers before the re-home rule (run plf_pruner-route-6).
