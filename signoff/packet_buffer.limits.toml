# Packet buffer slice: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned size. The first synthesis at READ_AHEAD_CELLS 3,
# the only setting that meets the line rate, gave 97,146 cells, which replaces
# the estimate of 50,000.
cells = 195000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift, one tester clock on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress pipeline and its ready
[[timing.port]]
name = "ingress_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Egress pipeline
[[timing.port]]
name = "egress_*"
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 4

# Scheduler, across the die
[[timing.port]]
name = "scheduler_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Register bus on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Static drop per rail
[limits]
ir_drop_pct = 2.0

# Signals up to M7, supplies on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro loads for power and drop
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_32x46 = 1.5

# 800GbE both ways at once, from the workload's FIGURE sustained_gbps
[[goal]]
figure = "bench_sustained_gbps"
min = 800.0

# Dequeue request to first beat without bank conflict, from FIGURE dequeue_latency_cycles
[[goal]]
figure = "bench_dequeue_latency_cycles"
max = 8

# Outline at RTL freeze: 423.48 by 211.74 um, 2:1, sized for 48% utilization
# from the routed cell, tap and macro areas of the frozen RTL
[[goal]]
figure = "die_area_um2"
min = 89600.0
max = 89700.0
