rtl/models/fakeram7_64x256.v
rtl/models/fakeram7_64x21.v
rtl/lsu_clock_gate.sv
rtl/lsu_sync.sv
rtl/lsu_reset_sync.sv
rtl/lsu_sram_64x256.sv
rtl/lsu_sram_64x21.sv
rtl/lsu_op_in.sv
rtl/lsu_desc_cache.sv
rtl/lsu_dispatch.sv
rtl/lsu_config.sv
rtl/lsu_ring_station.sv
tb/unit/front_tb.sv
