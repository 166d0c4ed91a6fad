# levanzo_mvm: the top, holding eight mvm_partition blocks
kind = "block"
kit = "asap7"

# twice the estimate of 30,000 cells at the top
cells = 60000

# 3% at 1.25 x full load is 2.4% at full load; 2.0% here and 0.4% in a partition
[limits]
ir_drop_pct = 2.0

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 1.35 GHz at SS
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 0.7407
uncertainty_ns = [0.010, 0.0222]

# AXI clock, core clock divided by two, synchronous
[[timing.clock]]
name = "axi_clk"
modes = ["func", "bist"]
period_ns = 1.4815
uncertainty_ns = [0.010, 0.0444]

# TAP clock 50 MHz, asynchronous
[[timing.clock]]
name = "tck"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.600]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# matrix stream from the adjacent memory controller
[[timing.port]]
name = "stream_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# slopes from the slope pipeline, across the die
[[timing.port]]
name = "slope_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

# applied commands from the mirror driver
[[timing.port]]
name = "applied_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# commands to the mirror driver
[[timing.port]]
name = "cmd_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# AXI4-Lite slave, 740 ps each way
[[timing.port]]
name = "s_axi_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]

# TAP, 40% of the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdi"
modes = ["func", "bist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo"
modes = ["func", "bist"]
output_pct = [0.0, 40.0]

# every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# lanes within the accepted range of 6 to 14
[[goal]]
figure = "bench_lanes"
min = 6
max = 14

# row groups equal ceil(512 / lanes)
[[goal]]
figure = "row_groups_cover"
value = "bench_row_groups * bench_lanes"
min = 512

[[goal]]
figure = "row_groups_excess"
value = "(bench_row_groups - 1) * bench_lanes"
max = 511

# last slope accepted to last command sent, at most ceil(512 / L) x 512 + 64 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "512 * bench_row_groups + 64 - bench_latency_cycles"
min = 0

# outline at RTL freeze: partitions at 63% utilization, channels at most 12 um
[[goal]]
figure = "die_area_um2"
max = 151400

# about 2.2:1, long side south
[[goal]]
figure = "outline_aspect"
value = "die_width_um / die_height_um"
min = 2.0
max = 2.4
