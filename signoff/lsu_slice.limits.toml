# lsu_slice: the address-slice partition, hardened once and placed four times

kind = "block"
kit = "asap7"

# Synthesis ceiling: twice the planned 22,000 cells of one partition
cells = 44000

[limits]
# Partition share of the 3% static IR drop budget; the top takes the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_64x256 = 4.0

# Core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Outline at RTL freeze: the partition that 54% utilization gives, 100.170 x
# 150.390 um (15,064.6 um2), with 0.2% for snapping to the site grid
[[goal]]
figure = "die_area_um2"
max = 15095.0
