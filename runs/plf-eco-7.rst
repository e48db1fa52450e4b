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
