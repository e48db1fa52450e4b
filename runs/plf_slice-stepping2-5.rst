plf_slice-stepping2-5: second stepping on the slice of run plf_slice-route-5
============================================================================

The second stepping's rounds (``make stepping2-plf_slice``: the setup round
of ``eco/vt_swap.tcl`` on the base's sign-off parasitics, then the
flat-timing gain round of ``eco/flat_gain.tcl`` with
``eco/stepping2_gains_plf_slice.txt``) on the final ECO of run
plf_slice-route-5, flow of commit ae927ba.

=====================  ===============================================  ================  ==========
Round                  Instances changed                                Worst setup, SS   SLVT share
=====================  ===============================================  ================  ==========
Base                   \-                                               -20.9 ps          0.73%
Setup round            2: ``_33135_`` OR3x1 L to SL, ``_34296_``        +7.2 ps           0.73%
                       AND5x1 L to SL
Flat-timing gains      3: ``_31558_`` OR3x1 R to SL, ``_31559_`` INVx1  +7.2 ps           0.74%
                       R to L, ``_31680_`` NOR2x1 R to L
=====================  ===============================================  ================  ==========

The gain round raised the egress skid gate's enable by 29.8 ps (asked
24.2 ps) and the response gate's by 12.3 ps (asked 8.7 ps), each through
cells that drive only the next pin of that path. Whether the new layout
still needs these gains was not checked apart: the flat timing of the
stepping (make flat-timing-stepping2) runs with them in.

``signoff run signoff/plf_slice_stepping2.toml -j 4 --record``::

  SIGNOFF PASS plf_slice-stepping2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  ==================
Figure (signoff, 961.5 ps)                     Value
=============================================  ==================
Worst setup, func, SS                          +7.2 ps
Worst hold, func, FF                           +10.0 ps
Port skew, SS                                  33.2 ps (limit 48.08 ps)
Cells changed                                  5 of 24,529 (0.020%)
Power (workload at 961.5 ps)                   31.7 mW
=============================================  ==================

Sign-off on the RTL of the fourth mend
--------------------------------------

As for the base (record of run plf_slice-route-5), the stepping's sign-off
reads the whole design's RTL, so the sequencer mend of commit c7bbd24 made
its record stale for the top's ``levels`` check. ``signoff run
signoff/plf_slice_stepping2.toml -j 4 --record`` on the same databases at
commit 07e3093::

  SIGNOFF PASS plf_slice-stepping2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are those above (setup +7.2 ps, hold +10.0 ps, power 31.7 mW,
0.020% of cells changed).
