plf_slice-route-3: clock leaf repeaters at the tree stage
=========================================================

The slice of run plf_slice-route-2 failed only the clock slew limit, on one
clock pin (64.9 ps against 60 ps at the typical corner): leaves of the
response stage's gated clocks each reached single flops 70 to 95 um from
their leaf buffer, and the ECO on the routed slice had not routed clean
(runs plf_slice-eco-1 and -2). This run builds the slice again by ``make
views-plf_slice`` at commit 6217628, on 12 threads, with two changes:

- ``flow/plf_slice/cts_repair.tcl`` sources
  ``flow/common/clock_leaf_repeaters.tcl`` before the common repair. Each
  register more than 60 um from the driver of its clock net moves behind a
  BUFx4 halfway along the wire; far registers within 20 um of each other
  share one. The tree stage logged::

    [INFO FLW-0905] u_response.check_rsp\[12\]$_DFF_P_/CLK is 73.2 um from the driver of clknet_3_2__leaf_u_response.check_clk: behind repeater clock_leaf_repeater_0.
    [INFO FLW-0905] u_response.check_rsp\[10\]$_DFF_P_/CLK is 74.3 um from the driver of clknet_3_0__leaf_u_response.check_clk: behind repeater clock_leaf_repeater_1.
    [INFO FLW-0905] u_response.check_rsp\[19\]$_DFF_P_/CLK is 72.4 um from the driver of clknet_3_0__leaf_u_response.check_clk: behind repeater clock_leaf_repeater_1.
    [INFO FLW-0905] u_response.main_rsp\[14\]$_DFF_P_/CLK is 72.9 um from the driver of clknet_3_6__leaf_u_response.main_clk: behind repeater clock_leaf_repeater_2.
    [INFO FLW-0905] u_response.main_rsp\[10\]$_DFF_P_/CLK is 95.5 um from the driver of clknet_3_4__leaf_u_response.main_clk: behind repeater clock_leaf_repeater_3.
    [INFO FLW-0906] 4 clock leaf repeaters for 5 registers more than 60 um from their clock driver.

- In the flow mode of ``constraints/plf_slice.sdc`` the inputs arrive 8 ps
  early (minimum input delay -8 ps), so that hold repair leaves at the input
  ports the margin that flat timing with the top needs (it read -0.7 ps on
  the north header's skid registers in run trial-0.9615-3). The sign-off
  modes keep 0.

The SDC is an input of synthesis, so the slice was made again from
synthesis (21,919 cells, 21,922 before). After the tree's repair: setup
+48.3 ps and hold +24.7 ps at the slow corner, hold +9.7 ps at the fast
one. Global routing: no overflow (29.1% used), setup +44.1 ps. Detailed
routing took 2 h 16 min on 12 threads (2 h 26 min on 8 before); the
markers after each pass::

  13458, 2869, 2406, 244, 69, 20, 5, 3, 3, 0

``signoff run signoff/plf_slice.toml`` first failed ``clocks`` only on the
two pending rows that no longer had a miss under them, and ``record`` on
setup (+24.6 ps against the recorded +48.5 ps). With the rows removed,
``signoff run signoff/plf_slice.toml --record``::

  SIGNOFF PASS plf_slice-base: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record

=============================================  ======================
Figure (signoff)                               Value
=============================================  ======================
Worst setup, func, SS                          +24.6 ps (main_rsp[3] to check_passed)
Worst hold, func                               +4.9 ps (FF), +26.5 ps (SS)
Port skew, SS                                  49.0 ps (limit 50 ps), u_response.main_rsp[10]
Clock slew (TT), worst                         43.0 ps, 0 of 4,713 pins over 60 ps
Cell area                                      3,729 um2
Utilization (own check)                        51.4%
SLVT share (own check)                         0.69%
Power (workload)                               30.9 mW
Static IR drop                                 0.25% VDD, 0.24% VSS
Wire length                                    179,390 um
=============================================  ======================

What the repeaters cost: setup fell from +48.5 ps to +24.6 ps, worst on a
path from a response register that now sits behind a repeater, and the
port skew at the slow corner rose to 49.0 ps against the 50 ps limit,
because u_response.main_rsp[10], a port register, is clocked one repeater
later than the rest. Both pass, but the port skew has 1 ps left, and the
1.04 GHz revision needs 38.5 ps of setup that the slice no longer has.

The own checks on this layout: the shift simulation of its eight chains
(``make shift-plf_slice``, PASS), SLVT share 0.69% (PASS), utilization
51.4% (FAIL against 54%, as before).
