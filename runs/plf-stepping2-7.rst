plf-stepping2-7: second stepping on the top of run plf-eco-6
============================================================

The second stepping's round (``make stepping2-plf``, ``eco/vt_swap.tcl`` at
961.5 ps on the base's sign-off parasitics, with the partitions' views of
runs plf_slice-stepping2-5 and plf_pruner-stepping2-2) on the final ECO of
run plf-eco-6, flow of commit 8500486.

=====================  ====================  ================================  ==========
Round                  Instances changed     Worst setup, SS / hold, FF        SLVT share
=====================  ====================  ================================  ==========
Base                   \-                    0.0 ps (the lockup latch) / -6.9  1.20%
Setup round            0                     0.0 ps / -6.9 ps                  1.20%
=====================  ====================  ================================  ==========

The round found one endpoint under its 5 ps target, the scan lockup latch
whose borrowed time the flow's report counts as 0.0 ps, and no cell whose
swap would help; the hold misses of the base are not the round's to mend.

``signoff run signoff/plf_stepping2.toml -j 6 --record``::

  SIGNOFF FAIL plf-stepping2 (not signed off): 26 passed; failed: slack, clocks, levels; open: ir

It fails as the base does, on the liveness registers' clock slew
(273.2 ps at TT) and the three hold misses at FF (-6.9 ps), and stays open
on its two ``ir`` 'tool:' rows (5.12% and 8.05%; the base's 2.41% and 2.50% leave the pruner's power
out). ``levels`` fails on the pruner's run, which is not a PASS. Power
212.3 mW at the stepping's period. The project's own drop check with the
partitions' pins cut (``make check-ir-stepping2``) reads 1.42% on VDD and
0.78% on VSS against 2.5%. Flat timing across the levels (``make
flat-timing-stepping2``) passes at SS (setup +1.9 ps) and fails at FF on
the base's three hold misses (-6.9 ps); no path across a partition's edge
fails. SLVT share (``make check-slvt-stepping2``): 1.20% top, 0.74% slice,
0.84% pruner.
