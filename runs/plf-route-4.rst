plf-route-4: the top routed, its final ECO, and its sign-off run
================================================================

The top was built by ``make route-plf`` from its floorplan on commit 65f2026
(the trunk's double width kept to M6 and M7, see run plf-route-3), on the
views of runs plf_slice-route-1 and plf_pruner-route-2, with 8 threads. The
outline, the partitions' places and the channels are those of run
plf-route-2 (``make check-channels``: 6.048 um between slices, 11.880 um
under the row).

Clock tree and global route
---------------------------

``Trunk of clk: 10 nets on the double-width rule, 33 long nets of the
register tree on the double-spacing rule.`` Global routing took 8.5 minutes
and ended with no overflow (M2 34.4%, M3 21.9%, M4 26.2%, M5 10.6%, M6 7.1%,
M7 9.9%). The route gate's figures on global-route parasitics::

  Functional mode, corner slow: worst setup 15.9 ps, setup TNS 0.0 ps
  Functional mode, corner fast: worst setup 183.3 ps, setup TNS 0.0 ps
  Flow mode, corner slow: worst hold 16.8 ps
  Flow mode, corner fast: worst hold 10.0 ps

Functional setup is 25 ps below run plf-route-2's, since the register tree's
long nets lost their double width.

Detailed route
--------------

Markers after each pass::

  14881, 3694, 3098, 314, 101, 55, 18, 18, 2, 2, 2, 1 (passes 12 to 20), 0

1 h 28 min on 8 threads, 24.5 GB at its peak; 347,151 um of wire and 330,953
vias. No rectangle-only marker after pass 5 (the report of pass 5 held 30
shorts, 15 end-of-line keep-outs, 5 spacing, 4 end-of-line spacing and 1 cut
spacing marker).

Final ECO
---------

The first ``signoff run`` on the routed top (commit 65f2026's files, base
variant) failed ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``,
``ir`` and ``gatesim`` with one Yosys error::

  ERROR: Cannot add cell `\clock_trunk_u_pruner_delay_0' because a signal with the same name was already created

The trunk's delay buffers of ``flow/plf/cts_repair.tcl`` have output nets of
their own names, which a Verilog netlist cannot hold, and which cost those
12 nets their parasitics (``parasitics`` failed too). It also found two hold
misses at FF, -6.0 ps (``scan_in[2]`` to ``u_sequencer.u_arbiter.mask[42]``
SI, -1.2 ps at TT) and -0.2 ps (``u_liveness.count[428]`` to
``u_liveness.quiet_met[26]``), and ``lvs`` and ``drc`` failed on
``gds/cells``: ``plf_slice is not drawn as in its library``. The slice's
``VIA_VIA56_3_2_66_58`` and the top's cell of that name hold different via
arrays, and the layout step had merged them into one cell, so the slice
inside the top got the top's taller array.

``make final-eco-plf`` (``flow/plf_eco/eco_final.tcl``) now renames the 12
nets with ``_out`` and swaps three cells to RVT on the routed, filled
database, with no new wire, then runs the flow's final report and layout
steps in the flow variant eco. The swaps were chosen in sta on sign-off's own
fast-corner netlist and parasitics: ``scan_in_port_buffer_2`` took the first
miss to -2.6 ps and the capture flip-flop ``mask[42]`` to +1.1 ps;
``_27669_`` (AO22x1) took the second to +2.1 ps. The partitions' views now
carry their via cells under the level's prefix (``scripts/gds_prefix.py``).

Sign-off
--------

``signoff run signoff/plf.toml`` on commit fd4bf49's settings, with the
unread AHB-Lite inputs and the three crossings listed, and the partitions'
scan inputs held low for equivalence (see the run's report and
``runs/signoff.csv``):

==========  ===================================================================
Check       Result
==========  ===================================================================
slack       PASS in both modes at every corner: setup +24.9 ps (SS), hold
            +16.0 ps (SS), +7.2 ps (TT), +1.1 ps (FF), by the partitions'
            Liberty views
equiv, rtl  PASS, compared with scan_en, scan_mode and the partitions' scan
            inputs held low
lvs         PASS (the GDS traced to the cells' pins; partitions as their LEF)
ir          PASS, 0.81% on VDD and 0.64% on VSS against 2.5%
power       PASS, 8.33 mW for the top's own cells on the workload at TT
clocks      FAIL: port skew 90.6 ps (SS), 80.7 ps (TT), 75.7 ps (FF) against
            50 ps, the latest being ``u_events3.hb_peer_capture[2]``; clock
            slew 142.5 ps against 60 ps at TT on 10 of 3,259 pins, all scan
            lockup latches in the channel, on leaves that reach up to 150 um
drc         FAIL: 2 markers of M6.W.3 at (289.66, 61.71) and (289.90, 61.71)
            um, where the trunk's double-width wire jogs vertically on M6
            near the root (177 of 885 windows drawn); the 84 markers of
            M6.AUX.3 of the first run were the merged via cell and are gone
levels      FAIL: the partitions' runs had judged their layouts before their
            via cells were renamed
others      PASS: lock, design, size, structure, crossings, placement,
            routing, grid, macros, corners, parasitics, electrical,
            exceptions, constrained, sdc, bench, coverage, mutants, gatesim
==========  ===================================================================

Verdict: SIGNOFF FAIL (26 passed; failed: drc, clocks, levels).

The project's checks on the same files: the scan shift simulation flushes
all nine top chains through the routed partitions (``make shift-plf``, PASS
in 132 s); flat timing of the top with both partitions' netlists and
parasitics (``make flat-timing``) has no failing endpoint, with setup
+1.7 ps at SS and hold +0.8 ps at FF in the functional mode; channels
6.048 and 11.880 um; SLVT 1.03% of the top's 26,256 cells.

A second run on the same files, after the partitions' own runs had judged
the layouts that their views give the top (plf_slice OPEN for its clock
slew, plf_pruner PASS), changed two verdicts. ``levels`` is now OPEN (the
slice). ``ir`` now counts each partition with the power of its own run
(4 x 30.81 mW for the slices, 74.5 mW for the pruner, 206.1 mW in all
against the top's own 8.3 mW), and fails::

  fail drop/VDD: 8.5581 % (at most 2.5), 59.9 mV at u_pruner (353.796, 31.137)
  fail drop/VSS: 12.895 % (at most 2.5), 90.3 mV at u_pruner (353.781, 30.753)

The first run's 0.81% had counted the top's own cells alone. The drop
analysis lists one node for each partition (``ir/VDD.voltage.csv``: u_pruner
on M1 at (353.8, 31.1) um, the slices at y = 100.8 um), so each
partition's whole current enters the top's grid at one point: 672 to 674 mV
at the slices' nodes and 640 mV at the pruner's on VDD. The top's own cells
in the channel near x = 350 um read down to 678.8 mV (3.0% of drop), the
rest of the top 690 to 699 mV. How much of the figure comes from the current
entering at one point, and how much from the top's straps and bumps, was not
analysed in this session. Verdict of the second
run: SIGNOFF FAIL (25 passed; failed: ir; open: drc, clocks, levels, with
the pending rows of this landing).

Causes of the clock misses, read on the final database:

- Port skew. The heartbeat ports enter on the north edge in the gaps between
  the slices (x = 134, 281, 427 and 574 um), and each event block's capture
  registers stand in the channel under them (y = 67 um), so the top's port
  registers spread over 480 um of channel, while the register tree comes
  from the top region in the west. In sta on sign-off's netlist and SS
  parasitics, ``u_events0``'s capture registers are clocked at about 500 to
  525 ps, ``u_events1``'s at 552, ``u_events2``'s at 582 to 605 and
  ``u_events3``'s at 640 ps (sign-off's own arrival for the worst, 602 ps,
  against a mean of 512 ps). Their leaves are short; the delay is in the
  branches that run east along the channel.
- Lockup slew. ``flow/plf/cts_prepare.tcl`` moves each lockup latch beside
  the partition scan input that it feeds, but the tree builder then hung
  some of them on leaves of the top region or of the configuration bus's
  gated clocks (``clknet_leaf_95_clk_regs`` spans 135 um,
  ``clknet_2_2__leaf_u_config_bus.g_partition[1].request_clk`` 152 um).

Nothing of this run is signed off. The port skew and the lockups' slew need
the top's clock tree built again, the M6 jogs a trunk rule that the kit's
width rules allow, and the drop a stronger feed of the partitions, above all
the pruner.
