# Return input routing layers and length

# Route the return inputs on M6 and M7 only, so that they run over the north
# row of partitions rather than through the band, and first among the nets,
# with a bound on their length, so that they keep a straight way to their
# buffers
set_net_routing -layers M6-M7 -max_length 230 [get_nets ret_in*]
