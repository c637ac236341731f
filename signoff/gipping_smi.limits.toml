# Gipping-SMI tile top level: limits from the specification

kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 1.0666

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 1.0664

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rx*_data*"
modes = ["func"]
input_ns = [0.060, 0.375]
against = "pin"

[[timing.port]]
name = "tx*_data*"
modes = ["func"]
output_ns = [-0.050, 0.400]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_tile_rate_pct"
min = 99.0

[[goal]]
figure = "bench_latency_cycles"
max = 30

[[goal]]
figure = "bench_bank_read_pct"
min = 99.0

[[goal]]
figure = "bench_bank_inc_pct"
min = 99.0

[[goal]]
figure = "bench_forward_inc_pct"
min = 99.0

# Outline at RTL freeze: 354.618 x 178.47 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 63289.0
