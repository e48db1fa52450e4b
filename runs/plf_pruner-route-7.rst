plf_pruner-route-7: the pruner signed off, with leaf repeaters, a larger hold margin and a port skew round
==========================================================================================================

The pruner was built again from synthesis by ``make views-plf_pruner`` at
commit fad1085, on 8 threads, with three clock tree rules in
``flow/plf_pruner/cts_repair.tcl``: 34 leaf buffers moved to the centre of
their registers, 5 clock gates more than 60 um from their driver went
behind leaf repeaters (``u_config.u_access_gate`` at 107.8 um among them),
and the re-home rule moved 12 registers. The flow's hold margin was 20 ps.
Global routing had no overflow (3 min 45 s), and detailed routing took
37 min 2 s, 17.8 GB at peak, with these markers after each pass::

  14315, 2887, 2233, 105, 1, 0

Its first sign-off, on the base variant, failed ``clocks`` alone::

  fail port_skew/func/SS/clk: 0.051499 ns (at most 0.05), g_bank[1].u_bank.ram_write_data_q[7]$_DFF_P_/CLK at 0.2872, mean 0.3387; 1 of 945 port registers over

The centred leaves had brought that register's leaf closer to its buffer
and clocked it 10 ps earlier than in run plf_pruner-route-5. The pruner now
ends on a final ECO (commit 802b062, ``flow/flow.mk``) whose port skew round
(``eco/port_skew.tcl``, target 38 ps) gave three clock buffers of the write
clocks of banks 1 and 6 the R flavour::

  Port skew ECO: before, 945 port registers, slow corner mean latency 338.7 ps, spread 50.8 ps (2 over 38.0)
  Port skew ECO: after, 945 port registers, slow corner mean latency 338.9 ps, spread 35.1 ps (0 over 38.0)

The hold round then gave one input buffer the R flavour (7.5 to 12.1 ps).
``signoff run signoff/plf_pruner.toml -j 3 --record`` at commit 4ee552e::

  SIGNOFF PASS plf_pruner-base: 27 passed

=====================================  ==================  ==================
Figure (signoff)                       plf_pruner-route-4  plf_pruner-route-7
=====================================  ==================  ==================
Worst setup, SS                        +12.8 ps            +44.9 ps
Worst hold, FF                         +5.1 ps             +12.7 ps
Port skew, SS                          40.1 ps             35.7 ps
Clock slew, worst register pin (TT)    74.6 ps             27.1 ps
Cell area                              3,607 um2           3,863 um2
Power                                  74.6 mW             74.8 mW
=====================================  ==================  ==================

The cell area grew by 7%, most of it in hold buffers at the larger margin.
