# Salon-ITU: the specification's limits for the flat block
kind = "block"
kit = "asap7"

# about 52,000 cells planned; the ceiling is twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# static drop assumes these macro powers
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 2.0

# main clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# traversal unit, west edge
[[timing.port]]
name = "trv_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# shader core: rays in, any-hit out and back, south edge
[[timing.port]]
name = "shd_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# L1 request and response, north edge
[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# APB3 register port on pclk, east edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# sustained rates and the opaque-hit latency, from the testbench
[[goal]]
figure = "bench_triangle_interval_cycles"
max = 6.0

[[goal]]
figure = "bench_box_interval_cycles"
max = 1.0

[[goal]]
figure = "bench_max_opaque_latency_cycles"
max = 64

# outline at RTL freeze: the 2:1 bounding rectangle that gives 54% starting
# utilization over the L-shaped core, 356.4 x 178.2 um
[[goal]]
figure = "die_area_um2"
max = 63511
