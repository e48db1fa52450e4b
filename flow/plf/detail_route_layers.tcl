# plf detailed routing layers

# Hold signals to M7, the top's last routing layer. Global routing was given
# M8 with no capacity, and the detailed router would otherwise take it.
set_routing_layers -signal M2-M7 -clock M4-M7
