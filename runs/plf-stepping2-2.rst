plf-stepping2-2: the top's timing ECO round at 961.5 ps on run plf-eco-1
=============================================  ==============  ==============
Figure (signoff)                               Base            Stepping 2
=============================================  ==============  ==============
Period                                         1.000 ns        0.9615 ns
Worst setup, func, SS                          +7.5 ps         0.0 ps
Worst setup at a flip-flop or clock gate, SS   +28.6 ps        +10.0 ps
Worst hold, FF                                 +1.2 ps         +1.2 ps
Port skew limit                                50 ps           48.08 ps
Port skew, SS                                  37.5 ps         37.5 ps
Port skew, TT                                  39.3 ps         39.3 ps
Port skew, FF                                  41.8 ps         41.8 ps
Cells changed                                  none            2 (0.007%)
Static IR drop (sign-off model)                4.99% / 7.85%   5.11% / 8.03%
Power (workload)                               207.0 mW        212.5 mW
=============================================  ==============  ==============

The stepping's worst setup of 0.0 ps is the borrowing latch above.

Own checks
----------

- SLVT share of every level's stepping (``make check-slvt-stepping2``):
  PASS, 0.69% slice, 0.81% pruner, 0.89% top.
- Spread drop (``make check-ir-stepping2``): PASS, 0.90% (6.3 mV) on VDD
  and 0.73% (5.1 mV) on VSS against 2.5%.
- Flat timing (``make flat-timing-stepping2``): FAIL at the slow corner in
  the functional mode, with 3 failing endpoints of 58,738, -19.2 ps worst
  and -31.9 ps in all. The shift mode and the fast corner pass, with hold
  at +1.0 ps. The three are clock gate enables inside the slices, each fed
  from an input port of the top::

     -19.2  top > u_slice1         xb1_req_ready -> u_slice1/u_egress.u_skid_gate.u_icg/ENA
      -9.1  top > u_slice2         xb2_req_ready -> u_slice2/u_egress.u_skid_gate.u_icg/ENA
      -3.7  top > u_slice3         xb3_rsp_valid -> u_slice3/u_response.u_main_gate.u_icg/ENA

  Sign-off passes the top's part of the worst one with +52.6 ps (a run of
  sign-off's own timing script for this mode and corner, with a report
  through ``xb1_req_ready`` added). Two differences make up 71.3 ps of the 71.8 ps
  between the two readings:

  - The budget's reference pin. The constraints' helper counts from the
    mean clock arrival of every register it finds. In the flat netlist
    those include the partitions' flip-flops, so the mean at the slow
    corner is 462.5 ps and the reference pin's late arrival 495.8 ps. In
    the top's sign-off the partitions are hardened blocks, which the helper
    leaves out, so the mean is 426.9 ps and the pin's arrival 456.0 ps.
    Flat, the input arrives 39.8 ps later, and outputs from the partitions
    to the top's ports get as much more time.
  - The slice's view. It gives the path from the slice's pin a setup of
    126.3 ps against the slice's clock pin. Flat, the same path needs
    157.8 ps (189.4 ps of data through ``hold4092``, ``input313``, an OR3x1
    and an INVx1 that drives the gate's enable with a 96 ps slew, plus the
    gate's 80.6 ps setup, less 112.2 ps of the slice's own clock tree). The
    view is 31.5 ps optimistic here, and sign-off does not judge a view
    against its layout. The view's setup on the pin is a single value, with
    no input transition axis (89.8 ps rising, 126.3 ps falling in
    ``plf_slice_slow.lib`` of the stepping), written with no driving cell
    on the inputs, while at the top the pin sees a 68.5 ps transition that
    slows the slice's first buffer (``hold4092``, 56.8 ps flat).

  Counted from sign-off's reference, the flat path would have about
  +20.6 ps (-19.2 + 39.8), so the view's optimism alone leaves it positive
  here; the flat check, whose reference includes the partitions'
  flip-flops, fails it. The plan counts a port's delay from the mean clock
  arrival at its port registers, and the registers behind these three
  inputs are inside the slices, whose flip-flops are clocked later than the
  top's, so the flat reading is the nearer to the plan and the miss is
  taken as real.

  The slice's south budget allows 45 ps for the top's buffer across the
  channel, and the top takes 131 ps from its port to the slice's pin: its
  input buffer and two hold buffers (``hold8534`` and ``hold8535``, 79 ps
  together), which the top's hold repair inserted because the slice's view
  asks for 149 ps of hold at the pin against the top's minimum input
  delay of zero (10 ps early in the flow mode). The slice's own round
  times the path against its budget, and the top's round times it by the
  view, so neither round
  sees the miss. It stays a listed miss
  of the own check (run plf-stepping2-1, on run plf-route-7's layout, had
  passed with +1.3 ps).
