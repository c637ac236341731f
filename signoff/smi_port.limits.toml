# Gipping-SMI port partition: limits from the specification

kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 1.0666

[[timing.clock]]
name = "rxclk*"
modes = ["func"]
period_ns = 1.0664

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 75.168 x 78.84 um from 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 5926.3
