# Lapua-TMU texture unit, the specification's limits

kind = "block"
kit = "asap7"

# Size ceiling: twice the estimate of about 48,000 placed cells, since
# synthesis settings alone move the count by half
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, 1.125 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# Register-port clock, asynchronous to the core
[[timing.clock]]
name = "clk_csr"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

# Scan shift, both clocks at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Pixel ports, 40% of the period
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# L2 port, 55% of the period
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.489]
output_ns = [0.0, 0.489]

# Register port
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Macro power for IR analysis, estimates from abstract models
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x28 = 0.6
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# One pixel per clock with every fetch hitting
[[goal]]
figure = "bench_hit_pixels_per_kcycle"
min = 1000

# Hit latency from entry to output
[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 24

# Outline fixed at RTL freeze: 191.862 x 128.52 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 24660
