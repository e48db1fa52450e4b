plf_slice-eco-3: leaf repeaters of the L flavour on the routed slice
====================================================================

At the second stepping's period the port-skew limit of the slice is 5% of
961.5 ps, 48.08 ps, and the stepping failed it by 1 ps (run
plf_slice-stepping2-1)::

  fail port_skew/func/SS/clk: 0.049036 ns (at most 0.048075), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3389, mean 0.2899

The register is clocked through ``clock_leaf_repeater_3``, one of the four
leaf repeaters that the clock tree stage puts in front of far sinks, all
BUFx4 of R flavour. The stepping freezes the clock tree, so the repeater's
flavour can only change in the base.

A timing session on the base's routed database with sign-off's parasitics
swapped the four repeaters to BUFx4 of L flavour one at a time (scratch
script, not kept). The swap of ``clock_leaf_repeater_3`` brought
``main_rsp[10]`` 14.3 ps nearer the mean at SS (6.1 ps at FF), the swap of
``clock_leaf_repeater_2`` brought ``main_rsp[14]`` 11.9 ps nearer, and the
other two changed no port register. Worst setup (-13.9 ps at 961.5 ps) and
worst hold at FF (+4.9 ps) did not move.

The slice now ends on a final ECO of its own (flow variant ``eco``,
``flow/common/eco_leaf_flavour.tcl``, commit 1e14ce6). It reads the
base variant's filled database, swaps every leaf repeater to
``PLF_ECO_LEAF_REPEATER`` after checking that outline and pin shapes are
the same, and the flow's final report and GDS steps run on the result. No
cell moves and no wire changes::

  Leaf repeater flavour: clock_leaf_repeater_3 from BUFx4_ASAP7_75t_R to BUFx4_ASAP7_75t_L
  Leaf repeater flavour: 4 of 4 repeaters swapped

The views of the slice were written again from it (``make views-plf_slice``,
about 5 minutes), and so the top is built again on them (run plf-route-8).

Sign-off
--------

``signoff run signoff/plf_slice.toml -j 3 --record``::

  SIGNOFF PASS plf_slice-base: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  pass port_skew/func/SS/clk: 0.035553 ns (at most 0.05), u_response.main_rsp[10]$_DFF_P_/CLK at 0.3254, mean 0.2899

======================================  ==================  ==================
Figure (signoff, 1.0 GHz)               plf_slice-route-3   plf_slice-eco-3
======================================  ==================  ==================
Port skew, SS / TT / FF                 49.0 ps             35.6 / 27.9 / 23.2 ps
Worst setup, func, SS                   +24.6 ps            +24.5 ps
Worst hold, FF                          +4.9 ps             +4.9 ps
Power (workload)                        30.94 mW            30.94 mW
Cells changed                           \-                  4 (flavour only)
======================================  ==================  ==================
