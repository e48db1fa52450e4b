Retired ECO inputs
==================

These files served layouts that have since been built again. Neither the
build nor CI reads them, and each runs only on the layout named.

=====================================  ==========================================================
File                                   Use
=====================================  ==========================================================
``plf-eco-5_swaps.txt``                The four layout-specific swaps of the top's final ECO for
                                       run plf-eco-5, read by ``flow/plf_eco/eco_final.tcl`` as
                                       at commit 8a6479f.
``plf-eco-6_trunk_swaps.txt``          The eight trunk swaps of the top's final ECO for runs
                                       plf-eco-5 and plf-eco-6, as
                                       ``flow/plf_eco/eco_swaps.txt`` at commit 8500486.
``plf_pruner-route-4_clock_pins.tcl``  The metal ECO tried on the routed pruner of run
``plf_pruner-route-4_clock_pins.txt``  plf_pruner-route-4 (commit ae927ba): three register clock
                                       pins move to nearby leaf buffers. Run it with
                                       ``make -C $FLOW_HOME`` on the pruner's configuration,
                                       ``FLOW_VARIANT=eco run RUN_SCRIPT=`` this script,
                                       ``PLF_ECO_SOURCE`` set to the base's ``6_1_fill.odb`` and
                                       ``PLF_ECO_CLOCK_PINS`` to the list. Its detailed routing
                                       stopped with DRT-1231 (record of run plf_pruner-route-4),
                                       so no layout came of it.
=====================================  ==========================================================
