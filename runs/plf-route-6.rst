plf-route-6: the top on the new slice, with the lockup leaves
=============================================================

The top built again from synthesis by ``make final-eco-plf`` on 12
threads, on the views of runs plf_slice-route-3 and plf_pruner-route-2,
with the flow of commit 03d8a08 (the clock repair and SDC changes below;
later commits up to 532711c touched no top flow file). What changed since
run plf-route-5:

- ``constraints/plf.sdc``: in the flow mode the inputs arrive 10 ps early,
  so that hold repair leaves a margin at the input ports.
- ``flow/plf/cts_repair.tcl``: the SDC is read again after the port
  registers move to their own leaves, so that the hold repair and the
  written constraints count from the register nearest the final mean; the
  scan lockup latches at the partitions take their clock from a lockup leaf
  of five delay buffers behind each partition's trunk leaf; and every
  register more than 60 um from its clock driver moves behind a repeater
  (``flow/common/clock_leaf_repeaters.tcl``, 6 repeaters for 8 registers,
  among them the 133 um leaf of run plf-route-5's slew miss).

A trial of the clock tree and global routing on the old slice views
(scratch build, 3 threads) had shown the latches on the bare trunk leaf
borrowing time at their inputs (setup 0.0 ps at ``scan_lockup_5_3/D``
with the repair's 40 ps margin), 3 ps before opening with three delay
buffers, and a functional setup of +7.7 ps at global routing with no
overflow with five.

Clock tree: 64 lockup latches on the lockup leaves, 39 port registers on
leaves of their own, setup +9.3 ps and hold +10.6 ps (slow) after the
repair. The top's registers arrive at 431.6 to 624.0 ps (mean 482.5 ps),
and the slices' flip-flops about 40 ps after that mean (their clock pins at
258 to 264 ps with no delay buffer). Global routing: no overflow (17.1%
used), functional setup 0.0 ps (a latch input), hold +7.2 ps (fast, flow
mode). Detailed routing took 1 h 22 min; markers after each of its 51
passes::

  12183, 3219, 2872, 292, 71, 42, 37, 34, 34, 6, 6, 2 (5 passes), 3, 3,
  1 (33 passes)

The last marker is an M3 spacing marker between VSS and ``net6651``, a scan
enable net of the top region's flops, at (46.05, 6.46) um beside an M3
landing of the grid's via stack, the same kind as the one that run
plf-route-5 left at (45.84, 10.24) um. The final ECO
(``flow/plf_eco/eco_final.tcl``) destroyed that net's wire and ran the
detailed router on the filled layout, which found 268 markers in its first
pass and 263 in its second (about 12 minutes each), and was stopped to
leave the cores to sign-off. Since only one net was routed again and the
router's first pass over the unfilled layout had ended with one marker,
the markers most likely come from what the layout holds after routing (the
filler cells); that is not yet tested.

Sign-off judged the base layout: ``signoff run signoff/plf.toml -D
results=build/plf/results/asap7/plf/base -j 3 --out
build/signoff/plf-route6-base``.
Sign-off groups, as the run reported them (written while the DRC deck was
still running, with ``-j 3``; its verdict, ``drc``, ``levels`` and
``record`` are not in this record)::

  PASS  lock, placement, size, structure, design, grid, equiv, crossings,
        parasitics, corners, macros, bench, lvs, power, rtl, exceptions,
        constrained, sdc, coverage, gatesim, mutants
  FAIL  electrical   slew/{func,shift}/{SS,TT,FF}: scan_lockup_7_7/CLK 0.3808 ns (at most 0.32)
  FAIL  slack        hold/func/FF: -0.000956 ns, u_sequencer.undrained[30]$_SDFF_PN0_/QN to
                     u_sequencer.undrained[47]$_SDFF_PN0_/SI; 1 of 7753 endpoints
                     (and the four pending hold rows of run plf-route-5 with nothing under them)
  OPEN  ir           drop/VDD 4.99 %, 34.9 mV; drop/VSS 7.85 %, 55 mV, at u_pruner (353.8, 31.1)
  OPEN  clocks       slew/{func,shift}/TT: 373.84 ps (at most 60), scan_lockup_7_7/CLK; 2 of 3259 pins
  OPEN  routing      rules/Metal_Spacing/M3: VSS and net6651 at 46.053 6.456 um

=============================================  ======================
Figure (signoff, base layout)                  Value
=============================================  ======================
Worst setup, func, SS                          +17.1 ps
Worst hold, func, SS                           +19.4 ps
Worst hold, func, FF                           -0.96 ps (1 endpoint)
Clock slew (TT), worst                         373.8 ps on 2 of 3,259 pins
Static IR drop (sign-off)                      4.99% VDD, 7.85% VSS
Static IR drop (own check, pins cut)           0.78% VDD, 0.78% VSS
Router markers                                 1
=============================================  ======================

Diagnosis of the slew miss: ``scan_lockup_7_7`` feeds the pruner's scan
input through a buffer, so ``flow/plf/cts_prepare.tcl``, which moves only
latches that drive a partition pin directly, left it where the placer had
put it, and the clock repair hung it on the pruner's lockup leaf across
the channel. ``flow/plf/cts_repair.tcl`` now moves every latch beside its
lockup leaf (commit fa68f25); the top has not been built with it.
