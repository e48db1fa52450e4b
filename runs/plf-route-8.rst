plf-route-8: the top on the L-repeater slice views, with the final ECO's hold round
===================================================================================

The top built from an empty build folder by ``make final-eco-plf bumps-plf``
on 12 threads, on the views of runs plf_slice-eco-3 and plf_pruner-route-2
(both rebuilt in the same session, with the same sign-off figures as their
records), with the flow of commit 424d1fb. What changed since run
plf-route-7: the slice views carry the L clock leaf repeaters of the
slice's final ECO, and the top's final ECO has a hold round
(``eco/vt_swap.tcl`` with ``PLF_ECO_SIDE=hold``, ``flow/top_eco.mk``).
The placement differs from run plf-route-7's, as every build of the top
has so far, so the figures are not a controlled comparison.

Global routing: no overflow (16.82% used); functional setup +15.7 ps at the
slow corner, flow-mode hold +9.8 ps at the fast corner. Detailed routing
took 1 h 21 min (peak 26.7 GB) and ended with no marker after 57
optimization passes (15033, 3657, 3529, 320, 106, 54, 43, 39, 39, 10, ...,
then a single marker for about 20 passes before the last). The final ECO's
marker, rename and list steps had nothing to do.

Hold round (flow mode of ``constraints/plf.sdc``, target 3 ps, setup floor
45 ps through each swapped cell)::

  Timing ECO: before, worst setup 17.99 ps (0 endpoints under 0.0), worst hold -11.67 ps (60 endpoints under 3.0)
  Timing ECO: after, worst setup 17.99 ps (0 endpoints under 0), worst hold -8.23 ps (2 endpoints under 0)
  Timing ECO: 69 cells swapped of 27436 (0.25%), SLVT 271 (0.99%)

The swaps: 34 BUFx2, 24 scan flops (launching registers), and 11 other
cells, each L to R. The two endpoints left are ``u_events2`` and
``u_events0.hb_peer_capture[2]``, fed from the ports ``hb2_peer[2]`` and
``hb0_peer[2]`` through buffers that are all R already. The flow mode has
the inputs arrive 10 ps early (the repair margin of the constraints), and
in the sign-off modes the same path reads +1.8 ps (func) and +22.4 ps
(shift); the worst hold in func is +1.64 ps (``u_liveness.quiet_met[60]``).
A hold round in the flow mode thus asks 10 ps more of the input paths
than sign-off does.

Sign-off
--------

``signoff run signoff/plf.toml -j 4 --record`` on the final ECO's
database: SIGNOFF FAIL. Slack, corners, electrical, equivalence, bench,
gatesim, mutants, coverage and the other checks pass; hold is met in both
modes at every corner. It fails on:

- ``routing``, 5 of 22 items: thousands of spacing markers, mostly
  Corner_Spacing on M2 to M5 (484, 2485, 1057, 147), and a few end-of-line
  and metal spacing markers (``net5815`` on M2 at (76.96, 57.90) um,
  ``net6400`` on M3, ``net6163`` on M4), where the detailed router's own
  check ended on none. Run plf-route-7's database, made without the hold
  round, passed this check.
- ``lvs``, 6 of 7: two M2 shapes of the database, at (56.994, 6.057) and
  (56.994, 9.603) um, are missing from the GDS.
- ``clocks``, port skew: 63.4 ps at SS (58.3 TT, 56.9 FF) against 50 ps,
  at ``u_ahb_slave.address[0]``, 14 of 141 port registers over. Run
  plf-route-7 met it; the leaf of that register lies elsewhere in this
  placement.
- ``ir``: open on its 'tool:' rows, as in run plf-route-7.

Diagnosis and fix
-----------------

The hold round was the first step that wrote the database in a session
that had also extracted parasitics (``extract_parasitics``); the stepping
rounds read theirs from a file. The DEF of the final ECO's database had
its NETS section differ from the routed base's in 830,335 diff lines:
every wire was encoded anew (for ``_00003_``, say, the base's separate M2
and M3 segments with their extensions had become one path of vias). With
the extraction moved to a session of its own that writes no database
(``eco/extract.tcl``, commit 6269aa8), ``make final-eco-plf`` made
the same 69 swaps on the same layout, its DEF has the same NETS as the
routed base and differs in the 69 swapped components alone, and
``signoff run signoff/plf.toml --only routing,lvs`` passes both (6 of 6
and 7 of 7 items).

The port skew stays: the late port registers are ``u_ahb_slave.address[*]``
(487 ps against a mean of 424 ps at SS) on the leaf
``clkbuf_leaf_23_clk_regs``, whose branch buffer ``clkbuf_3_1_1_clk_regs``
drives 22 loads (45 fF); 14 port registers in all lie over. An SL flavour
of that leaf, timed in OpenROAD alone and not applied, would make them
14 ps earlier, which leaves about 49 ps against 50 ps and does not reach
the other registers over, so no swap was made.

Full sign-off of the mended database
------------------------------------

``signoff run signoff/plf.toml -j 4 --record`` on the final ECO's
database with the extraction apart (commit 6269aa8)::

  SIGNOFF FAIL plf-base (not signed off): 27 passed; failed: clocks; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Routing, lvs, slack and every other check pass: setup +26.3 ps at SS,
hold +1.1 ps, power 206.9 mW, 335,630 um of wire, cell area 3,547.5 um2.
``clocks`` fails on port skew alone (63.4 ps SS, 58.3 TT, 56.9 FF against
50 ps), and ``ir`` is open on its 'tool:' rows. The failing run wrote no
row to ``runs/signoff.csv``.

Own checks on this layout
-------------------------

On the database with the rewritten wires (before the fix):

- Channels PASS, SLVT PASS, shift simulation of the top's chains PASS,
  clock report written.
- Flat timing FAIL: hold -2.2 ps at the fast corner, 7 endpoints inside
  slices 0 and 1 (5 and 2), in both modes; setup +7.2 ps at the slow
  corner; the top's own logic +1.6 ps of hold.
- Trial timing at 961.5 ps: 6 endpoints fail flat, -15.9 ps at worst.
- Spread drop (``make check-ir-plf``) not run: it reads the instance powers
  of the sign-off run, which it started before.

On the mended database (commit 6269aa8): spread drop PASS, 0.69% on VDD
(4.9 mV) and 0.65% on VSS (4.5 mV) against 2.5%; flat timing the same as
above (FAIL: hold -2.2 ps at the fast corner, 7 endpoints in slices 0 and
1, in both modes; setup +7.2 ps at SS). The flat hold misses lie inside
the slices, where the slice's own sign-off reads +4.9 ps; they are not
mended, and the top's hold round does not reach them.
