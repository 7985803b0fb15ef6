# PNT block: limits of the specification
kind = "block"
kit = "asap7"

# ceiling at twice the estimate of about 80,000 cells
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 8.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.694
uncertainty_ns = [0.008, 0.020]

# APB clock, asynchronous to the core
[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "apb_clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# detector link, west edge
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

# demapper link, east edge
[[timing.port]]
name = "dm_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# APB, south edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

# any other port in func is held to the tighter link budget
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# scan shift: 40% of the 10 ns period outside the block
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# latency of the first stream of a symbol to get a lane
[[goal]]
figure = "bench_latency_cycles"
max = 36

# one corrected tone per lane per cycle, with 1.5% for scheduling
[[goal]]
figure = "drain_lane_cycles"
value = "bench_drain_cycles * bench_lanes"
max = 32350

# outline fixed at RTL freeze: 56% starting utilization, 1.4 to 1, die 412.56 x 295.92 um
[[goal]]
figure = "die_area_um2"
min = 122084
max = 122085
