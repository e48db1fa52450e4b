# plf global routing layers

# Route signals on M2 to M7 with the platform's adjustment, and clocks on M4
# to M7. M8 is added with no capacity, because the global router counts the
# top routing layer over a block as blocked whenever the layer under it is,
# and the partitions block M1 to M6. With M8 above it, M7 stays open over the
# partitions, where the crossbar ports, the events and the clock cross them.
# The detailed router keeps MAX_ROUTING_LAYER, M7.
set_routing_layers -signal M2-M8 -clock M4-M7
#
# M2 and M3 keep the platform's adjustment of 0.25, and M4 to M7 take 0.15.
# All the overflow of a trial (11 gcells: M4 3, M6 7, M7 1) lay at the mouth
# of the channel by the pruner's west end (x = 127 um, y = 48 to 67 um),
# where every net between the top region and the rest of the top passes,
# while M4 to M7 were at most 27% used over the whole top.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
set_global_routing_layer_adjustment M8 1.0
