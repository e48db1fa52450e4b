plf-eco-7: final ECO and sign-off of the top of run plf-route-14
================================================================

``make final-eco-plf`` at commit cff92ec on the routed top of run
plf-route-14. The list of trunk swaps is empty for this layout (the list of
runs plf-eco-5 and plf-eco-6 is in ``eco/retired/``), no router marker was
left to mend, the port skew round found nothing over its 38 ps target, and
the hold round, in the flow mode, swapped one input buffer::

  Port skew ECO: before, 142 port registers, slow corner mean latency 497.2 ps, spread 26.8 ps (0 over 38.0)
  Timing ECO: input85 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, u_events3.hb_peer_capture[1]$_DFF_P_/D hold 1.8 to 6.1 ps
  Timing ECO: 1 cells swapped of 27666 (0.00%), SLVT 280 (1.01%)

``signoff run signoff/plf.toml -j 8 --record``::

  SIGNOFF FAIL plf-base (not signed off): 27 passed; failed: levels; open: ir

  fail plf_slice: build/signoff/plf_slice-base/report.json says PASS, but changed since: rtl/top/plf_sequencer.sv
  fail drop/VDD: 5.1277 % (at most 2.5), 35.9 mV at u_pruner (353.796, 31.137) [open: tool: ...]
  fail drop/VSS: 8.069 % (at most 2.5), 56.5 mV at u_pruner (353.781, 30.753) [open: tool: ...]

Every check of the top's own layout passes, clock slew, hold and DRC
among them. ``levels`` fails because the slice's own sign-off, run
plf_slice-route-5, read the RTL before the fourth mend: its bench and
mutants run on the whole design, so the sequencer is one of its inputs,
although the slice's layout does not contain it. The slice's sign-off was
run again on the present RTL afterwards (record of run plf_slice-route-5,
addendum); the top's sign-off was not run again. ``ir`` stays open on its
two 'tool:' rows: the analysis puts each partition pin shape's current on
one node.

=============================================  ==============  ==============
Figure (signoff)                               plf-eco-6       plf-eco-7
=============================================  ==============  ==============
Worst setup, func, SS                          +14.1 ps        +14.6 ps
Worst hold, func, FF                           -6.9 ps         +3.5 ps
Port skew, SS                                  32.0 ps         27.1 ps
Clock slew, worst register pin (TT)            273.2 ps        37.0 ps
Static IR drop, VDD / VSS                      2.41% / 2.50%   5.13% / 8.07%
                                               (pruner left    ('tool:' rows)
                                               out)
Power (workload)                               132.2 mW        207.2 mW
Cell area                                      3,512 um2       3,580 um2
Synthesized cells                              20,047          20,171
Mutants                                        28 of 30,       28 of 30,
                                               20 of 20        20 of 20
=============================================  ==============  ==============

Own checks on this layout: flat timing across the levels (``make
flat-timing``) passes at SS (setup +14.6 ps, hold +27.1 ps) and at FF in
the functional mode (hold +3.0 ps); SLVT share 1.01%; channels 8 of 8
(6.048 um between slices, 11.880 um under the row); the shift simulation
of the nine chains passes.

Sign-off after the slice's sign-off on the present RTL
------------------------------------------------------

``signoff run signoff/plf.toml -j 8 --record`` on the same databases at
commit 07e3093, after the slice's sign-off of both revisions had been run
again on the present RTL::

  OPEN  ir           0 of 2 items passed, 765 s
          fail drop/VDD: 5.0123 % (at most 2.5), 35.1 mV at u_pruner (353.796, 31.137) [open: tool: ...]
          fail drop/VSS: 7.8876 % (at most 2.5), 55.2 mV at u_pruner (353.781, 30.753) [open: tool: ...]
  PASS  levels       2 of 2 items passed, 0 s
  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` are the same as the first run's
(setup +14.6 ps, hold +3.5 ps, power 207.2 mW). The drop moved from 5.13% and
8.07% in the first run to 5.01% and 7.89%. This run counts each slice at
30.86 mW and the pruner at 74.82 mW, the power of their base runs; the
stepping's sign-off counts them at 31.71 and 76.54 mW, the power of their
stepping runs, and reads 5.13% and 8.07%, the first run's figures. Which
partition power the first run counted was not kept, so the cause of the
change is not settled. Only the two 'tool:' rows of ``ir`` stay open.

Own checks on these databases at the same commit:

- ``make check-ir-plf`` (``scripts/ir_spread.sh``, partition pins cut into
  1.8 um pieces, the instance power of this sign-off run): VDD 1.30%
  (9.1 mV), VSS 0.83% (5.8 mV), against 2.5%, 549 and 567 feed points.
- ``make clock-report``: the mean clock arrival of each partition's
  flip-flops against the top's own, flat, slow corner: pruner +8.1 ps,
  slices -2.0, -1.9, +13.4 and +14.3 ps (fast corner -5.3, -1.2, -1.3,
  +6.5, +7.0 ps); the spread over all 26,713 flip-flops is 160.6 ps at SS.
- ``make views-plf``: LEF, GDS, netlist, SPEF, a Liberty view of each
  corner (each written in a session with only that corner loaded: worst
  setup and hold +14.6 and +27.9 ps slow, +139.2 and +12.9 ps typical,
  +197.6 and +3.5 ps fast) and the functional and shift constraints (clk
  at 1000 ps), in ``build/plf/views``.
