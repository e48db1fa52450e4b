plf-grt-1: global routing of the top on the taller pruner
=========================================================

The top was placed and taken through its clock tree on the trial views of
``plf-cts-1`` and routed globally. Global routing did not converge: its
overflow grew over the extra iterations, all of it in a few tiles along the
pruner's west end (x = 120 to 131 um), where lookup port 0, arrival port 0
and the crossbar pins of slice 0 meet::

  violation type: Horizontal congestion
        srcs: net:lk0_rsp_mask[12] net:net2074
        comment: capacity:0 usage:2 overflow:2
        bbox = (127.6800, 19.9500) - (128.2500, 20.5200) on Layer -

The south pins and their port buffers stood in the 6 rows (1.62 um) left
under the pruner, which also carry every jog between a port, its buffer and
the partition pin. Tiles over the pruner have no horizontal capacity, so the
router pushed those jogs up the pruner's west edge. With 12 rows (3.24 um)
the overflow left the south edge and moved to the channel where it runs
between slice 0 and the pruner's west end. That stretch, 13.4 um long, is the
only way between the top region and the rest of the block, and it carries
the configuration bus, the spine, the events, the scan chains, the clock and
the top's own logic that spills east. Clearing its mouth of logic before
legalization made it worse (464 tiles over at the fifth iteration against
32), because the cells pushed out of it took their nets across it, and was
dropped. A soft blockage there during global placement made the placer
diverge (GPL-0307).

The spine channel was then raised from 10 um to the limit of 12 um (12.15 um
in the trial after rounding to rows, 11.88 um in the flow's setting), and
global routing converged with no overflow::

  Total          3255535        592233           18.19%             0 /  0 /  0

===============================  ===========  ===========  ===========
Overflow, by place and setting   6 rows,      12 rows,     12 rows,
                                 10 um        10 um        12.15 um
===============================  ===========  ===========  ===========
South edge, x 120 to 140 um      478          0            0
Channel, x 120 to 140 um         1            216          0
Outline (um)                     580.6 x      580.6 x      580.6 x
                                 136.1        139.3        141.2
===============================  ===========  ===========  ===========

The first two columns are counted at the 15th extra iteration, when the
overflow was still growing. The channel setting of 11.8 um rounds to 11.88 um
and keeps the floorplan check's 12 um limit.
