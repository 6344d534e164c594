# Global routing layers and capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back a share of each layer's tracks for what detailed routing needs
# beside the wires themselves. M2 to M5 reach cell and macro pins and carry
# the vias down to them. M6 and M7 carry long straight runs over the band and
# the partitions and lose only the stacked vias of the M8 grid, which its
# 5.4 um strap spacing keeps to about 5% of their tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.10
