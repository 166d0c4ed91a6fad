# mvm_partition: one of eight identical hardened partitions of levanzo_mvm
kind = "block"
kit = "asap7"

# twice the estimate of 37,000 cells a partition
cells = 74000

# 3% at 1.25 x full load is 2.4% at full load; 0.4% here and 2.0% at the top
[limits]
ir_drop_pct = 0.4

# partitions route and carry their grid on M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock 1.35 GHz at SS; uncertainty 3% of the period for setup, 10 ps for hold
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.0222]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# outline at RTL freeze: 63% utilization of the area that the macros leave
[[goal]]
figure = "die_area_um2"
max = 14400
