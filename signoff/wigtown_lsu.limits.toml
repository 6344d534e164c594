# wigtown_lsu: the top level (spine) with four lsu_slice partitions

kind = "block"
kit = "asap7"

# Synthesis ceiling: twice the planned 18,000 cells of the top's own logic
cells = 36000

[limits]
# Top share of the 3% static IR drop budget; each partition takes the other 1%
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_64x64 = 3.0
fakeram7_64x21 = 1.0

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Ring clock, functional, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Both clocks in scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Every port, every mode: operand in, L1 request out and ring at 40% of
# their clock. This entry has no modes on purpose, so that it stays the
# catch-all and a late-change configuration can tighten op_* and l1req_*
# by entries of its own. In shift mode the share is of the 10 ns clock.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Descriptor miss and fill, east
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Return bus, in from the east and out to the west
[[timing.port]]
name = ["ret_in*", "ret_out*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# Throughput of the workload run, over its steady-state window
[[goal]]
figure = "bench_lanes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_requests_per_cycle"
min = 1.0

[[goal]]
figure = "bench_store_bytes_per_cycle"
min = 32.0

# Outline at RTL freeze: the die that 54% utilization gives, 206.496 x
# 397.710 um (82,125.5 um2), with 0.2% for snapping to the site grid
[[goal]]
figure = "die_area_um2"
max = 82290.0
