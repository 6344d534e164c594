# Return input routing layers

# Route the return bus from the input buffers to the return register on M6
# and M7, so that it keeps off the band's crowded lower layers. The repeaters
# and hold cells that repair puts on these nets pass the layers on.
set_net_routing -layers M6-M7 [get_nets ret_in_buffered*]
