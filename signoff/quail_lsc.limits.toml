# Quail-LSC sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the 32,000-cell estimate, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the workload's own power
ir_drop_pct = 1.6

[timing]
# longest bound on a fabric/core crossing or an asynchronous input: one core period
max_delay_ns = 7.25

# core clock in functional and memory BIST modes: 138 MHz, setup uncertainty 3%, hold 50 ps
[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.25
uncertainty_ns = [0.05, 0.2175]

# fabric clock, asynchronous to the core clock: 100 MHz
[[timing.clock]]
name = "clk_fabric"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift: every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# feed-through, west in and east out: 40% of the core period, adjacent neighbours
[[timing.port]]
name = "ft_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# AHB-Lite slave on the south edge: 4.5 ns of the 10 ns fabric period
[[timing.port]]
name = "h*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

# fault output on the south edge: 55% of the core period, far neighbour
[[timing.port]]
name = "fault"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 50

# interrupt outputs on the south edge: 55% of the core period, far neighbour
[[timing.port]]
name = "irq*"
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 50

# every other port in functional and memory BIST modes (scan and test pins among them)
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

# scan shift at 25 MHz: 40% of the shift period on the tester side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
# signals on Metal1 to Metal5; the grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the cluster commits one checked instruction per core cycle
[[goal]]
figure = "bench_checked_per_kcycle"
min = 1000

# outline fixed at RTL freeze: core 2630.88 x 1644.30 um at 52% utilization of the synthesized
# cells and macros, near 1.6 to 1, long side east-west; die 2671.20 x 1689.66 um
[[goal]]
figure = "die_area_um2"
max = 4513420
