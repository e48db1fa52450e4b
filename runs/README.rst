Runs
====

Each row is one flow run that decided something, failed runs too. A run
is named by its level and a number, and its record (``runs/NAME.rst``)
gives the tool's lines, the diagnosis and the fix that followed. Timing
is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty. Figures that rest on the typical-only
SRAM views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold, slow / fast (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Utilization

   * - `plf_slice-place-1 <plf_slice-place-1.rst>`_
     - fd33a7a
     - detailed placement
     - +53.1
     - 0
     - +13.1 / -12.2
     - not routed
     - not routed
     - 3,814
     - 42.5%

   * - `plf_slice-place-2 <plf_slice-place-2.rst>`_
     - 0096584
     - detailed placement
     - +82.9
     - 0
     - +13.2 / -11.9
     - not routed
     - not routed
     - 3,364
     - 38.5%

   * - `plf_pruner-place-1 <plf_pruner-place-1.rst>`_
     - 0096584
     - detailed placement
     - +48.8
     - 0
     - +11.4 / -12.7
     - not routed
     - not routed
     - 3,263
     - 45.4%

   * - `plf-place-1 <plf-place-1.rst>`_
     - 0096584
     - detailed placement
     - +45.4
     - 0
     - +12.1 / +0.1
     - 1,516 (trial)
     - not routed
     - 3,104
     - see record

   * - `plf_pruner-route-1 <plf_pruner-route-1.rst>`_
     - 51c2bee
     - GDS (52.92 um strip); the 35.64 and 46.44 um strips stopped in global routing
     - +35.3
     - 0
     - +12.6 / +1.0
     - 0 (52.92 um); not cleared (35.64, 46.44 um)
     - 0
     - 3,559
     - 31.3%

   * - `plf_pruner-route-2 <plf_pruner-route-2.rst>`_
     - 7b36c98
     - GDS and views, SIGNOFF PASS
     - +52.2
     - 0
     - +12.5 / +2.3
     - 0
     - 0
     - 3,601
     - 31.1%

   * - `plf_pruner-route-3 <plf_pruner-route-3.rst>`_
     - 61d3edb, changed pruner RTL (not kept)
     - global routing, stopped
     - +45.2 (after the tree)
     - 0
     - +10.1 / +9.7 (after the tree)
     - 2,424 to 2,601, not converging
     - not routed
     - 3,746
     - 48.7% (after the tree)

   * - `plf_slice-route-1 <plf_slice-route-1.rst>`_
     - 7b36c98
     - GDS and views, SIGNOFF FAIL (clock slew at TT)
     - +7.5
     - 0
     - +17.2 / +3.8
     - 0
     - 0
     - 3,698
     - 51.0%

   * - `plf-cts-1 <plf-cts-1.rst>`_
     - 213ad56 hooks, trial partition views
     - clock tree
     - -36.6 (flow mode)
     - -800
     - +17.2 / +10.0
     - not routed
     - not routed
     - see record
     - see record

   * - `plf-grt-1 <plf-grt-1.rst>`_
     - 213ad56 hooks, trial partition views
     - global routing, did not converge
     - see record
     - see record
     - see record
     - 478, then 216, then 0
     - not routed
     - see record
     - see record

   * - `plf-route-1 <plf-route-1.rst>`_
     - 213ad56 hooks, trial partition views
     - detailed routing, stopped after pass 6
     - +34.1
     - 0
     - +17.0 / +10.0
     - 0
     - 464 router markers, still falling
     - 3,523
     - see record

   * - `plf_slice-eco-1 <plf_slice-eco-1.rst>`_
     - 60e8e6d
     - ECO detailed routing, not ended
     - not timed
     - not timed
     - not timed
     - \-
     - 1,684 after the third pass
     - see record
     - see record

   * - `plf-route-2 <plf-route-2.rst>`_
     - 005169b
     - detailed routing, stopped in its second pass
     - +41.2 (global route)
     - 0
     - +13.9 / +10.0 (global route)
     - 0
     - 4,317 markers when stopped
     - see record
     - \-

   * - `plf-route-3 <plf-route-3.rst>`_
     - 7d012d9
     - detailed routing, stopped after pass 12
     - +41.2 (global route)
     - 0
     - +13.9 / +10.0 (global route)
     - 0
     - 250 markers, 222 rectangle-only on the double-width clock nets
     - see record
     - \-

   * - `plf_slice-eco-2 <plf_slice-eco-2.rst>`_
     - d595733
     - ECO detailed routing, ended unclean; layout not used
     - not timed
     - not timed
     - not timed
     - \-
     - 340 router markers after 64 passes
     - see record
     - see record

   * - `plf-route-4 <plf-route-4.rst>`_
     - 65f2026, final ECO and settings of fd4bf49
     - GDS, SIGNOFF FAIL (first run: clocks, drc, levels; second run, with the partitions' power: ir)
     - +24.9
     - 0
     - +16.0 / +1.1
     - 0
     - 0 router markers; 2 deck markers (M6.W.3)
     - 3,468 (the top's own cells)
     - \-

   * - `plf-grid-1 <plf-grid-1.rst>`_
     - 218be38, grid variants by script
     - floorplan grid and drop analysis only
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - \-
     - \-

   * - `plf_slice-route-2 <plf_slice-route-2.rst>`_
     - 5dc57db
     - GDS and views, SIGNOFF OPEN (clock slew at TT, 1 pin)
     - +48.5
     - 0
     - +5.2 (worst)
     - 0
     - 0
     - 3,718
     - 51.3%

   * - `plf-cts-2 <plf-cts-2.rst>`_
     - 07ce8d0 and its trials, trial partition views
     - global routing
     - +2.2 (global route, functional mode)
     - 0
     - +18.6 / +9.7 (global route)
     - 36 (M7 at 2.7 um), 11, then 0
     - not routed
     - see record
     - \-

   * - `plf-route-5 <plf-route-5.rst>`_
     - 609a088, final ECO of 65ff017 (stopped)
     - GDS (base layout), SIGNOFF FAIL (hold at input ports, one router marker, clock slew; open: ir, levels)
     - +5.3
     - 0
     - -26.7 / -24.4 (input ports)
     - 0
     - 1 router marker; deck clean
     - 3,426 (the top's own cells)
     - \-


   * - `plf_slice-route-3 <plf_slice-route-3.rst>`_
     - 6217628
     - GDS and views, SIGNOFF PASS
     - +24.6
     - 0
     - +26.5 / +4.9
     - 0
     - 0
     - 3,729
     - 51.4%

   * - `plf-route-6 <plf-route-6.rst>`_
     - 03d8a08, final ECO stopped
     - GDS (base layout), SIGNOFF FAIL (see record)
     - +17.1
     - 0
     - -1.0 (FF, one scan path)
     - 0
     - 1 router marker
     - see record
     - \-

   * - `plf-route-7 <plf-route-7.rst>`_
     - 43c72ff
     - GDS, SIGNOFF OPEN (ir, 'tool:' rows)
     - +34.7
     - 0
     - +2.0 (FF)
     - 0
     - 0
     - 3,466
     - \-

   * - `plf_slice-stepping2-1 <plf_slice-stepping2-1.rst>`_
     - 43c72ff
     - ECO round at 0.9615 ns, SIGNOFF OPEN (port skew)
     - +16.6
     - 0
     - +26.5 / +4.9
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf_pruner-stepping2-1 <plf_pruner-stepping2-1.rst>`_
     - 43c72ff
     - ECO round at 0.9615 ns (no change), SIGNOFF PASS
     - +23.5
     - 0
     - \- / +2.3
     - not routed again
     - 0
     - 3,601
     - 31.1%

   * - `plf-stepping2-1 <plf-stepping2-1.rst>`_
     - d1483f7
     - ECO round at 0.9615 ns (no change), SIGNOFF FAIL (ir rows missing at the run, see record)
     - +15.4
     - 0
     - +2.0 (FF)
     - not routed again
     - 0
     - 3,466
     - \-

   * - `plf_slice-eco-3 <plf_slice-eco-3.rst>`_
     - 1e14ce6
     - final ECO (leaf repeaters to L), SIGNOFF PASS
     - +24.5
     - 0
     - \- / +4.9
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf_slice-stepping2-2 <plf_slice-stepping2-2.rst>`_
     - 1e14ce6
     - ECO round at 0.9615 ns (2 swaps), SIGNOFF PASS
     - +16.6
     - 0
     - \- / +4.9
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf-route-8 <plf-route-8.rst>`_
     - 424d1fb
     - GDS, SIGNOFF FAIL (port skew; ir 'tool:' rows), after the extraction fix (6269aa8); routing and lvs failed before it
     - +26.3
     - 0
     - +1.1 (FF)
     - 0
     - 0
     - 3,548
     - \-

   * - `plf_slice-eco-4 <plf_slice-eco-4.rst>`_
     - 918a77c
     - final ECO with hold round (33 swaps), SIGNOFF PASS
     - +24.6
     - 0
     - \- / +10.1
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf_slice-stepping2-3 <plf_slice-stepping2-3.rst>`_
     - 918a77c
     - ECO round at 0.9615 ns (2 swaps), SIGNOFF PASS
     - +16.6
     - 0
     - \- / +10.1
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf-route-9 <plf-route-9.rst>`_
     - 918a77c
     - GDS, SIGNOFF OPEN (ir 'tool:' rows), port skew 49.0 ps
     - +7.5
     - 0
     - +19.1 / +3.4
     - 0
     - 0
     - 3,546
     - \-

   * - `plf-eco-1 <plf-eco-1.rst>`_
     - 02e5a0c
     - final ECO again on plf-route-9's base, SIGNOFF OPEN (ir 'tool:' rows), port skew 41.8 ps
     - +7.5
     - 0
     - +9.1 / +1.2
     - 0
     - 0
     - 3,546
     - \-

   * - `plf-stepping2-2 <plf-stepping2-2.rst>`_
     - 02e5a0c
     - ECO round at 0.9615 ns on plf-eco-1 (2 cells), SIGNOFF OPEN (ir 'tool:' rows)
     - 0.0 (latch borrowing)
     - 0
     - +9.1 / +1.2
     - not routed again
     - 0
     - 3,546
     - \-

   * - `plf_slice-stepping2-4 <plf_slice-stepping2-4.rst>`_
     - a4a40f5
     - ECO round at 0.9615 ns with the flat-timing gain round (5 swaps), SIGNOFF PASS
     - +16.6
     - 0
     - \- / +10.1
     - not routed again
     - 0
     - 3,729
     - 51.4%

   * - `plf-stepping2-3 <plf-stepping2-3.rst>`_
     - a4a40f5
     - ECO round at 0.9615 ns on plf-eco-1 and the views of plf_slice-stepping2-4 (2 cells), SIGNOFF OPEN (ir 'tool:' rows); flat timing PASS
     - 0.0 (latch borrowing)
     - 0
     - +9.1 / +1.2
     - not routed again
     - 0
     - 3,546
     - \-

   * - `plf-route-10 <plf-route-10.rst>`_
     - 0a23492
     - GDS; placement repeatable; port registers balanced against all registers' mean
     - +0.2 (global route)
     - 0
     - +12.6 / +1.2 (global route, flow mode)
     - 0
     - 0
     - 3,530
     - \-

   * - `plf-eco-2 <plf-eco-2.rst>`_
     - 1dc1036
     - final ECO on plf-route-10's base, SIGNOFF OPEN (ir 'tool:' rows), port skew 33.9 ps
     - 0.0 (latch borrowing)
     - 0
     - \- / +2.4
     - 0
     - 0
     - 3,530
     - \-

   * - `plf-stepping2-4 <plf-stepping2-4.rst>`_
     - 1dc1036
     - ECO round at 0.9615 ns on plf-eco-2 (0 cells), SIGNOFF OPEN (ir 'tool:' rows); flat timing FAIL, 1 endpoint, -6.6 ps, counted from all registers' mean; PASS counted from the top's own, as sign-off counts (trial-0.9615-7)
     - 0.0 (latch borrowing)
     - 0
     - \- / +2.4
     - not routed again
     - 0
     - 3,530
     - \-

   * - `plf-route-11 <plf-route-11.rst>`_
     - 508d6cd
     - GDS; register tree behind a delay buffer, 812 hold buffers at the clock tree (2,443 before)
     - +0.5 (global route)
     - 0
     - +24.9 / +10.0 (global route, flow mode)
     - 0
     - 0
     - 3,448
     - \-

   * - `plf-eco-3 <plf-eco-3.rst>`_
     - 508d6cd (empty swap list)
     - final ECO on plf-route-11, SIGNOFF OPEN (ir 'tool:' rows); flat timing FAIL, 2 endpoints at FF, -2.8 ps
     - +19.5
     - 0
     - \- / +2.5
     - 0
     - 0
     - 3,448
     - \-

   * - `plf-eco-4 <plf-eco-4.rst>`_
     - 508d6cd
     - final ECO with four listed swaps, SIGNOFF OPEN (ir 'tool:' rows), flat timing PASS (hold +1.1 ps)
     - +19.5
     - 0
     - \- / +2.5
     - 0
     - 0
     - 3,448
     - \-

   * - `plf-stepping2-5 <plf-stepping2-5.rst>`_
     - 508d6cd
     - ECO round at 0.9615 ns on plf-eco-4 (0 cells), SIGNOFF OPEN (ir 'tool:' rows); flat timing PASS
     - +0.2 (latch)
     - 0
     - \- / +2.5
     - not routed again
     - 0
     - 3,448
     - \-

   * - `plf-route-12 <plf-route-12.rst>`_
     - 10f656c
     - plf-route-11 routed again from its clock tree database: the same DEF and netlist; its final ECO's hold round differs in 1 of 129 swaps
     - as plf-route-11
     - 0
     - as plf-route-11
     - 0
     - 0
     - 3,448
     - \-

   * - `plf-eco-5 <plf-eco-5.rst>`_
     - 8a6479f
     - final ECO with eight trunk buffers to SL (partitions' flops to the top's registers), SIGNOFF OPEN (ir 'tool:' rows), flat timing PASS (hold +1.8 ps)
     - +19.5
     - 0
     - \- / +2.5
     - 0
     - 0
     - 3,448
     - \-

   * - `plf-stepping2-6 <plf-stepping2-6.rst>`_
     - 8a6479f
     - ECO round at 0.9615 ns on plf-eco-5 (0 cells), SIGNOFF OPEN (ir 'tool:' rows); flat timing PASS (hold +1.8 ps)
     - +0.2 (latch)
     - 0
     - \- / +2.5
     - not routed again
     - 0
     - 3,448
     - \-

   * - `plf_slice-route-4 <plf_slice-route-4.rst>`_
     - 0156b52 with a smaller outline (trial, not adopted)
     - GDS and views; SIGNOFF FAIL on clock slew (65.3 ps on 8 pins) and the recorded areas
     - +17.2
     - 0
     - +24.5 / +9.8
     - 0
     - 0
     - 3,724
     - 53.1%

   * - `plf_slice-route-5 <plf_slice-route-5.rst>`_
     - 251c2ee (the RTL mends)
     - GDS and views, final ECO; SIGNOFF PASS
     - +17.6
     - 0
     - +28.1 / +10.0
     - 0
     - 0
     - 3,717
     - 51.3%

   * - `plf_pruner-route-4 <plf_pruner-route-4.rst>`_
     - 251c2ee (the RTL mends)
     - GDS and views; SIGNOFF FAIL on clock slew (74.6 ps on 3 pins at TT)
     - +12.8
     - 0
     - +13.0 / +5.1
     - 0
     - 0
     - 3,607
     - 31.1%

   * - `plf_slice-stepping2-5 <plf_slice-stepping2-5.rst>`_
     - ae927ba
     - ECO round at 0.9615 ns with the flat-timing gain round (5 swaps), SIGNOFF PASS
     - +7.2
     - 0
     - \- / +10.0
     - not routed again
     - 0
     - 3,717
     - 51.3%

   * - `plf_pruner-stepping2-2 <plf_pruner-stepping2-2.rst>`_
     - ae927ba
     - ECO round at 0.9615 ns (5 swaps); SIGNOFF FAIL on the base's clock slew (pending row)
     - +12.6
     - 0
     - \- / +5.1
     - not routed again
     - 0
     - 3,607
     - 31.1%

   * - `plf_pruner-route-5 <plf_pruner-route-5.rst>`_
     - b38592a
     - GDS and views, with the register re-home rule; SIGNOFF OPEN on clock slew (95.7 ps on 13 pins at TT)
     - +30.4
     - 0
     - \- / +1.4
     - 0
     - 0
     - 3,600
     - 31.1%

   * - `plf_pruner-route-6 <plf_pruner-route-6.rst>`_
     - 70996c9
     - GDS and views, leaves centred; SIGNOFF FAIL on hold (-4.1 ps, 17 endpoints at FF)
     - +38.6
     - 0
     - -0.9 / -4.1
     - 0
     - 0
     - 3,603
     - \-

   * - `plf_pruner-route-7 <plf_pruner-route-7.rst>`_
     - fad1085, final ECO 802b062
     - GDS and views, leaf repeaters, hold margin 20 ps, port skew round; SIGNOFF PASS
     - +44.9
     - 0
     - \- / +12.7
     - 0
     - 0
     - 3,863
     - 32.3%

   * - `plf_pruner-stepping2-3 <plf_pruner-stepping2-3.rst>`_
     - dc92b71
     - ECO round at 0.9615 ns (no change); SIGNOFF PASS
     - +6.4
     - 0
     - \- / +12.7
     - not routed again
     - 0
     - 3,863
     - 32.3%

   * - `plf-route-13 <plf-route-13.rst>`_
     - 2094158 (the RTL mends)
     - GDS, on the partitions of runs plf_slice-route-5 and plf_pruner-route-4
     - +5.2 (global route, func)
     - 0
     - \- / +4.8 (global route, flow mode)
     - 0 (18.22%)
     - 0
     - \-
     - \-

   * - `plf-eco-6 <plf-eco-6.rst>`_
     - 8500486
     - final ECO (8 trunk swaps, 29 hold swaps); SIGNOFF FAIL on clock slew (273.2 ps on 12 pins), hold (-6.9 ps, 3 endpoints) and levels
     - +14.1
     - 0
     - \- / -6.9
     - 0 (18.22%)
     - 0
     - 3,512
     - \-

   * - `plf-stepping2-7 <plf-stepping2-7.rst>`_
     - 8500486
     - ECO round at 0.9615 ns (no change); SIGNOFF FAIL as the base
     - lockup latch
     - 0
     - \- / -6.9
     - not routed again
     - 0
     - 3,512
     - \-

   * - `plf-route-14 <plf-route-14.rst>`_
     - cb4bb84 (the fourth mend)
     - GDS, on the partitions of runs plf_slice-route-5 and plf_pruner-route-7
     - +28.9 (global route, func)
     - 0
     - \- / +15.0 (global route, flow mode)
     - 0 (16.89%)
     - 0
     - \-
     - \-

   * - `plf-eco-7 <plf-eco-7.rst>`_
     - cff92ec
     - final ECO (1 hold swap); SIGNOFF OPEN on the ir 'tool:' rows (its first sign-off failed levels on the slice's stale record)
     - +14.6
     - 0
     - \- / +3.5
     - 0 (16.89%)
     - 0
     - 3,580
     - \-

   * - `plf-stepping2-8 <plf-stepping2-8.rst>`_
     - cff92ec
     - ECO round at 0.9615 ns (4 swaps); SIGNOFF OPEN on the ir 'tool:' rows (its first sign-off failed levels as the base)
     - +6.3
     - 0
     - \- / +3.5
     - not routed again
     - 0
     - 3,580
     - \-

The own checks' runs on the routed layouts are recorded apart:
`trial-0.9615-1 <trial-0.9615-1.rst>`_, `trial-0.9615-2 <trial-0.9615-2.rst>`_
`trial-0.9615-3 <trial-0.9615-3.rst>`_, `trial-0.9615-4 <trial-0.9615-4.rst>`_ and
`trial-0.9615-5 <trial-0.9615-5.rst>`_ (run plf-route-9) and
`trial-0.9615-6 <trial-0.9615-6.rst>`_ (run plf-eco-1) and
`trial-0.9615-7 <trial-0.9615-7.rst>`_ (run plf-eco-2) and
`trial-0.9615-8 <trial-0.9615-8.rst>`_ (run plf-eco-3) and
`trial-0.9615-9 <trial-0.9615-9.rst>`_ (runs plf-eco-4 and plf-eco-5) (trial
timing at 0.9615 ns, with the clock report in the last four and flat
timing in -5 to -7, and the shift simulation and layout checks in -5 and -6). Those of run plf-route-7 and of the second
stepping are in their own records.
In the placement runs, hold is shown before the clock tree, with ideal
clocks, so the fast-corner misses are not yet repaired. Routed runs give the
figures of the signoff command. The commit is the one whose RTL and flow the run
used.
