plf_pruner-route-4: the pruner laid out again after the RTL mends, clock slew over the limit on three pins
==========================================================================================================

The RTL mends of commit 251c2ee give the pruner's group word staging
register a reset, so the pruner was built again from synthesis by ``make
views-plf_pruner`` at that commit, on 8 threads, on the strip of run
plf_pruner-route-2. Synthesis gave 21,356 cells (21,133 before). Global
routing had no overflow, and detailed routing took 59 min on 8 threads,
17.1 GB at peak, with these markers after each pass::

  13953, 2715, 2158, 127, 3, 2, 2, 0

``signoff run signoff/plf_pruner.toml -j 4 --record``::

  SIGNOFF FAIL plf_pruner-base (not signed off): 26 passed; failed: clocks

  fail slew/func/TT: 74.58 ps (at most 60), g_arrival[0].u_queue.port_data_q[11]$_DFFE_PP_/CLK; 3 of 4674 pins over
  fail slew/shift/TT: 74.58 ps (at most 60), g_arrival[0].u_queue.port_data_q[11]$_DFFE_PP_/CLK; 3 of 4674 pins over

Every other check passes: setup +12.8 ps (SS), hold +5.1 ps (FF), port
skew 40.1 ps, 29 of 30 mutants, 100% of lines and branches.

Cause. Timed at TT on sign-off's parasitics, the three pins are:

- ``g_arrival[0].u_queue.port_data_q[11]`` (74.6 ps). The tree builder
  left this one register on the level-4 net ``clknet_4_0_0_clk_regs``,
  whose buffer at (143.6, 14.8) um also drives 14 leaf buffers and a dummy
  load. The driver's output has 29 ps; the far end of the loaded wire, where
  the register stands, has 74 ps. Its neighbours ``port_data_q[10]`` and
  ``[12]`` hang on leaves and are clocked at 278 ps, this one at 245 ps.
- ``u_config.cfg_rdata[21]`` and ``[23]`` (69.7 and 69.5 ps), 25 um from
  their leaf buffer ``clkbuf_leaf_92_clk_regs``, whose other nine sinks lie
  within 7 um of it.

The clock gate pins ``u_config.u_access_gate.u_icg/CLK`` (138.6 ps) and
``g_bank[4].u_bank.u_read_gate.u_icg/CLK`` (90.0 ps) see more, and
sign-off's count leaves them out.

A metal ECO was tried on the routed database: the three pins moved to the
output nets of leaf buffers 2 to 5 um away (``clkbuf_leaf_0``, ``_86``,
``_87``, outputs at 278 and 266 ps at TT), the five nets' wires destroyed,
and ``detailed_route`` called. In a session of its own the router stopped
at 90% of its first pass with::

  [ERROR DRT-1231] Pin g_prune\[1\].u_prune.pruned\[42\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_reduction.result_expected_q\[33\]$_DFF_P_/SE does not have access point

the same with ``-no_pin_access`` and from the database before the filler
cells. The ECO was dropped and the pruner's views come from this layout
as routed. The fix goes in at the clock tree stage, which remakes the
pruner from its clock tree and, through its views, the top; it is the
pending row ``plf_pruner:clocks:slew/*/TT``.

Own checks: SLVT share 0.82%, utilization 31.1% (FAIL against 48%,
pending row), the shift simulation of the pruner's chains passes.
