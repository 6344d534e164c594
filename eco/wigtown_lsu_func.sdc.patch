--- a/constraints/wigtown_lsu_func.sdc
+++ b/constraints/wigtown_lsu_func.sdc
@@ -1,4 +1,4 @@
-# Wigtown-LSU top, functional mode
+# Wigtown-LSU top, functional mode, late change
 
 # Clocks
 set core_period 943
@@ -47,10 +47,16 @@
 }
 
 # Operand in, west
-port_budget $core $core_period 0.40 [get_ports op_* -filter "direction == input"] [get_ports op_ready]
+# The late change gives the operand collector half the period, and op_ready
+# keeps 40%
+port_budget $core $core_period 0.50 [get_ports op_* -filter "direction == input"] {}
+port_budget $core $core_period 0.40 {} [get_ports op_ready]
 
 # L1 request and store data channels, east
-port_budget $core $core_period 0.40 [get_ports {l1req_ready l1req_sd_ready}] [get_ports l1req_* -filter "direction == output"]
+# The late change gives the L1 half the period on its requests, and the two
+# ready inputs keep 40%
+port_budget $core $core_period 0.40 [get_ports {l1req_ready l1req_sd_ready}] {}
+port_budget $core $core_period 0.50 {} [get_ports l1req_* -filter "direction == output"]
 
 # Descriptor miss and fill, east
 port_budget $core $core_period 0.45 [get_ports desc_* -filter "direction == input"] [get_ports desc_* -filter "direction == output"]
