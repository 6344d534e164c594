# Return input routing layers

# Route the return inputs on M6 and M7 only, so that they run over the north
# row of partitions rather than through the band
set_net_routing -layers M6-M7 [get_nets ret_in*]
