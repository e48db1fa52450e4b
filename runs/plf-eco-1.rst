plf-eco-1: the top's final ECO again, with the reworked port skew round
=======================================================================

``make final-eco-plf bumps-plf`` on 12 threads at commit 02e5a0c. The
routed base of run plf-route-9 was kept (its stages 1 to 6 were up to
date), so only the final ECO ran again: the net renames and listed swaps
of ``flow/plf_eco/eco_final.tcl``, the extraction, the port skew round and
the hold round, then the final report and GDS. The whole ECO took 18
minutes.

Cause
-----

In run plf-route-9 sign-off read 49.0 ps of port skew at SS against 50 ps,
and the second stepping allows 48.08 ps. The clock tree repair had
balanced the port registers against their own mean, which lay 17.5 ps
after the mean of all registers at placement, so after routing most port
registers were late as a group. With its measure corrected (commit
481e08d), the round stopped after one swap at 44.8 ps. Each step had to
narrow the widest distance by 0.2 ps, and 35 registers on several leaves
lay between 38 and 44.8 ps, so no single swap could do that.

Fix
---

Each step of ``eco/port_skew.tcl`` now keeps the swap that lowers the sum
of the squares of each register's distance beyond the target, provided
that the widest distance does not grow and the setup and hold floors hold.
The candidates are the clock buffers and clock gates on the paths of the
twelve farthest registers. They also include the 48 clock buffers and
gates that clock no port register but at least 40 registers, which are
tried in the direction that moves the mean towards the farthest register.

Round (flow mode, target 38 ps at the slow corner, setup floor 7.52 ps,
hold floor -10 ps)::

  Port skew ECO: before, 142 port registers, slow corner mean latency 424.0 ps, spread 54.1 ps (55 over 38.0), worst u_events0.hb_peer_capture\[0\]$_DFF_P_ at +54.1 ps; fast corner mean 264.3 ps, spread 45.8 ps; worst setup 7.52 ps, worst hold -9.62 ps
  Port skew ECO: delaybuf_32_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, spread 54.1 to 51.4 ps, excess 7151.6 to 4409.0 ps2
  ...
  Port skew ECO: delaybuf_31_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, spread 39.9 to 38.5 ps, excess 18.2 to 0.3 ps2
  Port skew ECO: after, 142 port registers, slow corner mean latency 426.9 ps, spread 38.5 ps (1 over 38.0), worst u_sequencer.epoch\[144\]$_SDFFE_PN0P_ at +38.5 ps; fast corner mean 265.9 ps, spread 41.2 ps; worst setup 7.52 ps, worst hold -7.73 ps
  Port skew ECO: 18 clock buffers swapped

Five swaps (BUFx12 L to SL) speed up buffers on the late port registers'
paths, the register tree's root among them. The other 13 go from L to R.
They are three leaf buffers and two third-level buffers of the register
tree, the roots of six liveness bank clocks, one buffer below the
sequencer's clock gate and one delay buffer, and each clocks either no
port register, so that it moves the mean later, or an early one.

Hold round (flow mode, target 3 ps, setup floor 45 ps through each swapped
cell)::

  Timing ECO: before, worst setup 7.52 ps (0 endpoints under 0.0), worst hold -7.73 ps (56 endpoints under 3.0)
  Timing ECO: after, worst setup 7.52 ps (0 endpoints under 0), worst hold 1.24 ps (0 endpoints under 0)
  Timing ECO: 56 cells swapped of 27450 (0.20%), SLVT 245 (0.89%)

The swaps are 28 BUFx2 and 25 scan flops (SDFHx1) from L to R, 2 OR2x2 from
L to R, and one SDFHx2 from SL to L. Six endpoints stay under the 3 ps
target with no cell that may swap. The worst is
``u_config_bus.g_partition[0].copy_addr[11]`` at +1.24 ps, and three are
partition inputs (``xb_rsp_hdr``).

Sign-off
--------

``signoff run signoff/plf.toml -j 12 --record`` (figures written to
``runs/signoff.csv``)::

  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  pass port_skew/func/SS/clk: 0.037538 ns (at most 0.05), u_events0.hb_peer_capture[0]$_DFF_P_/CLK at 0.4644, mean 0.4269; 0 of 141 port registers over
  pass port_skew/func/TT/clk: 0.039329 ns (at most 0.05), u_ahb_slave.ahb_hrdata[10]$_SDFFE_PN0P_/CLK at 0.3636, mean 0.3243; 0 of 141 port registers over
  pass port_skew/func/FF/clk: 0.041848 ns (at most 0.05), u_ahb_slave.ahb_hrdata[10]$_SDFFE_PN0P_/CLK at 0.3077, mean 0.2659; 0 of 141 port registers over

``ir`` is open on its two 'tool:' rows with the same figures as before
(4.99% and 7.85%). Run again on its own at the start of this session
(``--only ir``), it gave the same figures.

=============================  ==============  ==============
Figure (signoff)               plf-route-9     plf-eco-1
=============================  ==============  ==============
Port skew, SS                  49.0 ps         37.5 ps
Port skew, TT                  \-              39.3 ps
Port skew, FF                  41.7 ps         41.8 ps
Worst setup, func, SS          +7.5 ps         +7.5 ps
Worst hold, SS                 +19.1 ps        +9.1 ps
Worst hold, FF                 +3.4 ps         +1.2 ps
Power                          207.0 mW        207.0 mW
Final ECO swaps                30              74
SLVT share (own check)         0.87%           0.89%
=============================  ==============  ==============

The worst setup path is unchanged (``u_slice2/scan_out[5]`` to the lockup
latch ``scan_lockup_5_5``). Hold is thinner than in run plf-route-9,
because the round now slows leaf buffers of the register tree and the hold
round meets its 3 ps target in the flow mode only, whose inputs arrive
10 ps early.

Own checks
----------

- Flat timing (``make flat-timing``): PASS at both corners in both modes,
  setup +3.9 ps at the slow corner and hold +1.0 ps at the fast corner, 0
  failing endpoints of 58,738.
- Spread drop (``make check-ir-plf``): PASS, 0.86% (6.1 mV) on VDD and
  0.70% (4.9 mV) on VSS against 2.5%.
- Channels and SLVT (0.89%): PASS. Shift simulation of the top's chains
  (``make shift-plf``): PASS, 9 chains.
- The layout picture of run plf-route-9 stands, since no cell moved.
