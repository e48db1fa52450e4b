plf_slice-place-2: slice placement at 96 entries
================================================

The same flow as ``plf_slice-place-1``, with ``ENTRIES`` = 96.

======================================  ================  ================
Figure                                  place-1 (128)     place-2 (96)
======================================  ================  ================
Synthesized cells                       24,748            21,922
Placed cells without taps               24,370            21,527
Flip-flops, clock gates                 5,267, 152        4,713, 120
Cell area                               3,814 um2         3,364 um2
Utilization at placement                42.5%             38.5%
Worst setup, TNS                        +53.1 ps, 0       +82.9 ps, 0
Worst hold, slow and fast (ideal)       +13.1, -12.2 ps   +13.2, -11.9 ps
LVT, RVT, SLVT                          35%, 65%, 0%      35%, 65%, 0%
======================================  ================  ================

From the report::

  Core 138.2 x 80.5 um, 11123 um2
  Cells 21527: flops 4713, clock gates 120, buffers and inverters 4160, other logic 12534
  Cell area 3364.4 um2, macro area 912.9 um2, utilization 38.5%
  Corner slow: worst setup 82.9 ps, setup TNS 0.0 ps, worst hold 13.2 ps
        82.9  12  u_response.main_rsp[5]$_DFF_P_/QN -> u_response.check_passed$_SDFFE_PN0P_/D

The slice is still 15% over its estimate at the smallest accepted table. The
core was sized for 128 entries and is not yet re-derived, so the placed
utilization is low. With 20% growth through the clock tree and repair, 96
entries need a core of about 9,200 um2 (138.2 x 66 um) for 54%. The core is
to be re-derived from the first routed run, with the outline, at RTL freeze.
