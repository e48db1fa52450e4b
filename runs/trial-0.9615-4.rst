trial-0.9615-4: the project's own checks on the layouts of run plf-route-6
==========================================================================

The project's timing and layout checks, on the files of the sign-off runs
of plf_slice-route-3, plf_pruner-route-2 and the top of run plf-route-6
(its base layout). The top's sign-off files lie in
``build/signoff/plf-route6-base``, so the timing scripts were pointed at a
folder that names them ``plf-base`` (``PLF_TIMING_LEVELS_DIR``), and the
layout checks and the shift simulation at the base variant
(``PLF_FINAL_VARIANT_plf=base``).

Flat timing at 1.0 GHz
----------------------

``make flat-timing``: FAIL. Functional mode::

  slow: setup WNS -3.0 ps (1 endpoint), hold +18.1 ps, 58,747 endpoints
  fast: setup +165.0 ps, hold WNS -1.0 ps (1 endpoint)

The setup miss crosses into a slice: the top's input ``xb1_req_ready`` to
``u_slice1/u_egress.u_skid_gate.u_icg/ENA``, a clock gate's enable that the
slice's view times against its clock pin and flat timing against the gate's
own clock. The hold miss is the top's scan path ``u_sequencer.undrained[30]``
to ``undrained[47]`` that sign-off also finds (-0.96 ps). The lockup latch
half-cycle path of trial-0.9615-3 (-17.1 ps) and the slices' north header
hold (-0.7 ps) are gone: the slices' flat hold is +4.9 ps at the fast corner.
Shift mode: setup +4,517.8 ps, hold as in the functional mode.

Trial timing at 0.9615 ns
-------------------------

``make trial-timing``, slow corner, functional mode, period 961.5 ps::

  level        timed         WNS          TNS  failing  endpoints
  plf_slice    alone       -13.9        -13.9        1      10316
  plf_pruner   alone        23.5          0.0        0      10837
  plf          flat          0.2          0.0        0       8102
  u_pruner     flat         -1.5         -1.5        1      10489
  u_slice0     flat         -8.7         -8.7        1      10039
  u_slice1     flat        -26.1        -34.7        2      10039
  u_slice2     flat         -8.7         -8.7        1      10039
  u_slice3     flat         -8.7         -8.7        1      10039
  all          flat        -26.1        -62.3        6      58747

Flat, 6 endpoints fail (8 in trial-0.9615-3). The slice alone now misses
961.5 ps by 13.9 ps: its setup at 1.0 GHz fell from +48.5 to +24.6 ps with
the clock leaf repeaters (run plf_slice-route-3).

Clock arrival
-------------

``make clock-report``, slow corner, midway between early and late::

  group              pins      min     mean      max   spread   mean - top
  top flops          3185    407.4    444.9    592.2    184.8         +0.0
  u_pruner flops     4674    404.9    447.1    473.5     68.6         +2.2
  u_slice0 flops     4713    449.1    479.5    543.3     94.2        +34.6
  u_slice3 flops     4713    432.3    462.7    526.5     94.2        +17.8
  all flops         26711    404.9    463.7    592.2    187.3        +18.8

Other checks
------------

- Scan shift simulation of the top's nine chains through the routed
  partitions (``make shift-plf``): PASS in 119 s. The partitions' own
  (``make shift-plf_slice``, ``shift-plf_pruner``): PASS, 8 chains each.
- Four-state simulation of the RTL and of Yosys's elaboration
  (``make fourstate``, ``fourstate-elaborated``): PASS.
- Channels: 6.048 um between slices, 11.880 um under the row, PASS.
- SLVT share: top 1.03%, slice 0.69%, PASS.
- Utilization: slice 51.4% against 54%, FAIL as before.
- Spread drop check (``make check-ir-plf``, pins cut into 1.8 um pieces,
  powers of the top's sign-off run): PASS, 0.78% on VDD (5.4 mV) and 0.78%
  on VSS (5.4 mV). Its three bad-input cases
  (``tests/cases/ir_spread_bad_inputs.sh``, run on the layout of run
  plf-route-5) each failed as they should.
