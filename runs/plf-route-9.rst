plf-route-9: the top with the final ECO's port skew round
=========================================================

The top built from an empty build folder on a new machine by ``make
final-eco-plf bumps-plf`` on 12 threads, on the views of runs
plf_slice-eco-4 (the slice's final ECO with its hold round) and
plf_pruner-route-2 (rebuilt in the same session, with the figures of its
record: SIGNOFF PASS, setup +52.2 ps, hold +2.25 ps), with the flow of
commit 918a77c and the timed port register set of the commit after it.
What changed since run plf-route-8:

- The port registers are found by timing, as sign-off counts them
  (``flow/plf/cts_port_registers.tcl``): the clock tree repair balanced 146
  of them, where the trace through logic alone found 141.
- The final ECO has a port skew round (``eco/port_skew.tcl``) ahead of its
  hold round.
- The slice views carry the slice's hold round (hold +10.1 ps alone).

The placement differs from run plf-route-8's, as every build of the top
has so far.

Global routing: no overflow (16.81% used). Detailed routing took 1 h 33 min
(peak 35.7 GB) and ended with no marker.

Port skew round (flow mode, target 38 ps at the slow corner, setup floor
the worst setup before the round, 7.52 ps, hold floor -10 ps)::

  Port skew ECO: before, 142 port registers, late mean 487.2 ps, spread 68.9 ps (10 over 38.0), worst u_liveness.count\[615\]$_SDFFE_PP0P_ at -68.9 ps; early mean 272.6 ps, spread 46.1 ps; worst setup 7.52 ps, worst hold -9.62 ps
  Port skew ECO: clkbuf_0_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, spread 68.9 to 58.8 ps
  ...
  Port skew ECO: clkbuf_0_u_liveness.g_bank\[5\].bank_clk from BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R, spread 39.7 to 33.6 ps
  Port skew ECO: after, 142 port registers, late mean 491.3 ps, spread 33.6 ps (0 over 38.0), worst u_events3.hb_peer_capture\[5\]$_DFF_P_ at -33.6 ps; early mean 274.2 ps, spread 34.3 ps; worst setup 7.54 ps, worst hold -4.37 ps
  Port skew ECO: 8 clock buffers swapped

This time the outliers were early, not late: the liveness monitor's
``count`` registers behind the gated bank clocks of banks 4 and 5, which
the clock tree repair leaves where they are (it moves only registers whose
clock comes through buffers alone). All 8 swaps are BUFx12 L to R: the
register tree's root ``clkbuf_0_clk``, six buffers below the bank clock
gates of banks 4 and 5, and one below a home register clock gate.

Hold round (flow mode, target 3 ps, setup floor 45 ps through each swapped
cell)::

  Timing ECO: before, worst setup 7.54 ps (0 endpoints under 0.0), worst hold -4.37 ps (21 endpoints under 3.0)
  Timing ECO: after, worst setup 7.54 ps (0 endpoints under 0), worst hold 0.71 ps (0 endpoints under 0)
  Timing ECO: 22 cells swapped of 27450 (0.08%), SLVT 240 (0.87%)

The swaps: 12 BUFx2, 5 scan flops, 2 OR2x2, and one each of BUFx6f, BUFx3
(L to R) and SDFHx2 (SL to L). Two endpoints stay under the 3 ps target in
the flow mode, ``u_liveness.count[748]`` and ``count[746]`` on their scan
inputs (+0.71 and +1.09 ps), with no cell that may swap.

Sign-off
--------

``signoff run signoff/plf.toml -j 12 --record`` on the final ECO's
database (figures written to ``runs/signoff.csv``)::

  SIGNOFF OPEN plf-base (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
  pass port_skew/func/SS/clk: 0.049013 ns (at most 0.05), u_sequencer.epoch[144]$_SDFFE_PN0P_/CLK at 0.4824, mean 0.4334; 0 of 141 port registers over
  pass port_skew/func/FF/clk: 0.041687 ns (at most 0.05), u_ahb_slave.ahb_hrdata[10]$_SDFFE_PN0P_/CLK at 0.31, mean 0.2683; 0 of 141 port registers over
  fail drop/VDD: 4.9904 % (at most 2.5), 34.9 mV at u_pruner (353.796, 31.137) [open: tool: ...]
  fail drop/VSS: 7.8533 % (at most 2.5), 55 mV at u_pruner (353.781, 30.753) [open: tool: ...]

Every check passes but ``ir``, which is open on its two 'tool:' rows with
the same figures as in run plf-route-7. Worst slack from the timing
reports (ps)::

  func  SS setup +7.5    hold +19.1   TT setup +121.1  hold +11.5   FF setup +186.6  hold +3.4
  shift SS setup +4507.5 hold +19.1   TT setup +4621.1 hold +11.5   FF setup +4686.6 hold +3.4

Power 207.0 mW, 335,270 um of wire, cell area 3,545.9 um2. The worst setup
fell from +26.3 ps (run plf-route-8) to +7.5 ps; the flow mode read +7.52 ps
before either round, so neither round took it.

Port skew: the round's measure was wrong
----------------------------------------

Sign-off reads 49.0 ps at SS, 1 ps inside the limit, where the round had
read 33.6 ps. The round measured each port register against the mean of
the port registers; the port budgets, and sign-off's port skew, count from
the mean clock latency of every register on the clock (the constraints'
helper ``mean_clock_arrival``: 433.4 ps at SS, against 460.5 ps for the
port registers alone). The round was corrected after this run: it now
measures against the mean of all registers on ``clk`` and scales late
arrival to latency by the helper's mean (commit after this record's
first). Run again, as a trial only, on this run's database with
sign-off's parasitics in the functional mode, it reads sign-off's mean
(433.4 ps) and a spread of 50.3 ps (sign-off: 49.0 ps), and finds one swap
(``clkbuf_leaf_32_u_sequencer.state_clk`` L to SL, to 44.8 ps) and then none
within a setup floor of 7 ps: 35 port registers lie between 38 and 45 ps
late, the heartbeat and link capture registers of ``u_events0`` and
``u_events2``, the AHB slave's and the sequencer's. The database of this
run is not changed by that trial, and at the second stepping's 48.08 ps
this layout would miss port skew.

Own checks
----------

- Spread drop (``make check-ir-plf``): PASS, 0.86% on VDD (6.1 mV) and
  0.70% on VSS (4.9 mV) against 2.5%.
- Channels, SLVT (0.87% top, 0.69% slice, 0.81% pruner), four-state
  simulation (no unknown control output): PASS. Utilization of the
  partitions as before: FAIL, slice 51.4% and pruner 31.1% (pending rows).
- Flat timing (``make flat-timing``, the three levels' sign-off netlists
  and parasitics): PASS at both corners in both modes, setup +4.6 ps at
  the slow corner, hold +3.4 ps at the fast corner, 0 failing endpoints of
  58,738. Run plf-route-8 read -2.2 ps of hold inside slices 0 and 1; with
  the slice's hold round no endpoint inside a slice is under zero.
- Layout picture: ``doc/images/plf_6_final.png`` (``make picture-plf
  PLF_PICTURE_STAGE=6_final PLF_PICTURE_WIDTH=600``).
- Shift simulation of the top's chains (``make shift-plf``): PASS, 9
  chains.
- Trial timing at 0.9615 ns: run trial-0.9615-5.
