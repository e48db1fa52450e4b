plf-route-2: the top on the partitions' final views
===================================================

The top was built by ``make final-plf`` on commit 005169b, from synthesis,
with the final views of both partitions (runs plf_slice-route-1 and
plf_pruner-route-2). An earlier start on the same views had stopped at the
beginning of detailed routing::

  [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The router is now held to M7 by ``set_routing_layers`` in the stage's PRE
hook (``flow/plf/detail_route_layers.tcl``).

The outline is 580.6 x 140.9 um. Global routing ended with no overflow:

==========  ==========
Layer       Usage
==========  ==========
M2          35.3%
M3          22.8%
M4          27.0%
M5          11.9%
M6          8.1%
M7          9.7%
==========  ==========

The route gate's figures at global route, on estimated parasitics::

  Functional mode, corner slow: worst setup 41.2 ps, setup TNS 0.0 ps
  Functional mode, corner fast: worst setup 236.3 ps, setup TNS 0.0 ps
  Flow mode, corner slow: worst hold 13.9 ps
  Flow mode, corner fast: worst hold 10.0 ps

The flow mode's own setup (-55.6 ps) comes from the paths from ``scan_en``
across the die and into the reference domain, which neither signed mode has.

Detailed routing was stopped in its second pass (4,317 markers at 70% of it),
because it could not end, and be signed off, before the working session
ended. Its databases up to global routing are kept, and ``make final-plf``
continues from them while their inputs are unchanged. Nothing of this run
was signed off.
