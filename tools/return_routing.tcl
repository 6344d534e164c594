# Return input routing layers, width and length

# Route the return inputs on M6 and M7 only, so that they run over the north
# row of partitions rather than through the band, on wires twice the
# layers' width, which halves their resistance, and first among the nets,
# so that they keep a straight way to their buffers
create_ndr -name return_input_wide -width *2 -spacing *1
foreach net [get_nets ret_in*] {
  assign_ndr -ndr return_input_wide -net [get_full_name $net]
}
set_net_routing -layers M6-M7 -max_length 230 [get_nets ret_in*]
