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
database. Each check that had ended when this record was first written
passed, but ``ir``, which is open on its 'tool:' rows with the figures of
run plf-route-7 (4.99% on VDD, 34.9 mV, and 7.85% on VSS, 55 mV, at the
pruner's node): ``clocks`` (port skew now within the limit), ``slack``,
``routing``, ``lvs``, ``equiv``, ``gatesim``, ``bench``, ``mutants`` and the
rest. Worst slack from the timing reports (ps)::

  func  SS setup +7.5  hold +19.1   TT setup +121.1  hold +11.5   FF setup +186.6  hold +3.4
  shift SS setup +4507.5 hold +19.1 TT setup +4621.1 hold +11.5   FF setup +4686.6 hold +3.4

The worst setup fell from +26.3 ps (run plf-route-8) to +7.5 ps; the flow
mode read +7.52 ps before either round, so neither round took it.
