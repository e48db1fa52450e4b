trial-0.9615-7: trial timing, clock report and flat timing of run plf-eco-2
===========================================================================

The own timing checks on the files of the sign-off runs of
plf_slice-eco-4, plf_pruner-route-2 and plf-eco-2 (base), and of
plf_slice-stepping2-4, plf_pruner-stepping2-1 and plf-stepping2-4 (second
stepping), with ``scripts/flat_timing.tcl`` of the commit that carries
this record. From this commit the flat check counts the top's port
budgets from the mean clock arrival at the top's own registers, as the
top's sign-off does, where it had counted them from the mean of every
register, the partitions' included.

Trial timing at 0.9615 ns
-------------------------

``make trial-timing``: each partition alone with its own constraints, and
the top flat with every level's netlist and parasitics, functional mode,
slow corner. Slacks in ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -13.9        -13.9        1      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat          0.0          0.0        0       8094
  u_pruner     flat         23.5          0.0        0      10489
  u_slice0     flat         -8.7         -8.7        1      10039
  u_slice1     flat         -8.8         -8.8        1      10039
  u_slice2     flat         -8.6         -8.6        1      10039
  u_slice3     flat         -8.6         -8.6        1      10039
  all          flat         -8.8        -34.8        4      58739

Against run trial-0.9615-6 (plf-eco-1), 4 endpoints fail where 9 did,
and the worst is -8.8 ps where it was -19.2 ps. The top's own logic has
none (two liveness clock gate enables at -10.3 and -0.4 ps before). Each
slice fails at the one endpoint that the slice fails alone,
``u_response.main_rsp[3]`` to ``u_response.check_passed`` (-13.9 ps
alone), which the slice's second stepping round mends (run
plf_slice-stepping2-1 and later). No path across a partition's edge
fails: the worst is the borrowing lockup latch ``scan_lockup_5_5`` at
0.0 ps, then ``xb1_req_ready`` to ``u_slice1``'s egress skid gate at
+23.9 ps (-19.2 ps in run trial-0.9615-6, on the earlier layout and
counted from the mean of every register).

Clock report
------------

``make clock-report``: the arrival of clk at the register clock pins,
midway between early and late, in ps, flat::

  slow corner        pins      min     mean      max   spread   mean - top
  top flops          3185    374.9    423.1    550.1    175.2         +0.0
  u_pruner flops     4674    403.6    445.8    472.2     68.6        +22.7
  u_slice0 flops     4713    435.7    466.0    518.3     82.6        +42.9
  u_slice1 flops     4713    437.7    468.1    520.3     82.6        +45.0
  u_slice2 flops     4713    428.2    458.6    510.9     82.6        +35.5
  u_slice3 flops     4713    428.3    458.7    511.0     82.6        +35.6
  all flops         26711    374.9    455.1    550.1    175.2        +32.0

  fast corner        pins      min     mean      max   spread   mean - top
  top flops          3185    228.5    264.2    352.9    124.4         +0.0
  u_pruner flops     4674    242.4    267.7    285.5     43.1         +3.4
  u_slice0 flops     4713    272.6    291.1    323.6     51.0        +26.9
  u_slice1 flops     4713    274.7    293.2    325.7     51.0        +29.0
  u_slice2 flops     4713    266.6    285.1    317.6     51.0        +20.9
  u_slice3 flops     4713    266.9    285.3    317.8     51.0        +21.1
  all flops         26711    228.5    282.1    352.9    124.4        +17.9

(The SRAM rows of the report are left out here.) The slices' flip-flops
are clocked 35 to 45 ps after the top's registers at the slow corner.
The top's minimum of 374.9 ps is the reference clock's reset
synchronizer behind its clock gate.

Flat timing
-----------

``make flat-timing`` (base) and ``make flat-timing-stepping2``, both
corners, both modes::

  base      slow func   setup +2.8 ps,  hold +18.1 ps, 0 failing of 58,739
  base      fast func   setup +177.8 ps, hold +2.4 ps, 0 failing
  stepping  slow func   setup 0.0 ps (the borrowing latch), hold +18.1 ps, 0 failing
  stepping  fast func   setup +158.6 ps, hold +2.4 ps, 0 failing
  both      shift       setup +4,502.8 ps (slow), hold as in func
  verdicts  PASS, PASS

The port budgets count from 421.9 ps (slow) and 263.3 ps (fast), the top's
own registers' mean; the mean of every register is 454.9 and 281.9 ps. The
stepping's former miss, ``ahb_hsel`` to ``u_ahb_slave.ready`` at -6.6 ps
(run plf-stepping2-4, counted from 454.9 ps), now passes, as sign-off
passes it. In the stepping, the worst paths across a partition's edge are
the borrowing latch (0.0 ps) and the egress skid gate of ``u_slice1``
(+49.8 ps, with the gain round's swaps).

The check was seen to fail on constraints that count the budgets without
the helper that sign-off's constraints use (``tests/cases/timing_bad_inputs.sh``,
case ``no_helper``, 9 of 9 cases as they must).
