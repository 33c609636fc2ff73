# Fonyod-MEP narrow revision sign-off limits, from the specification
# The same targets as the base outline

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 32,000 cells
cells = 64000

# Setup at slow, hold at fast as well
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# West, dwell stream
[[timing.port]]
name = "dwell_*"
modes = ["func"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 20

# East, moments
[[timing.port]]
name = "mom_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

# North, APB against pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# South, and every port in scan shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of 250,000 gates per second at 133 MHz
[[goal]]
figure = "bench_cycles_per_gate"
max = 532

# Moments within 800 cycles of a gate's last sample
[[goal]]
figure = "bench_max_latency_cycles"
max = 800

# Die with the east strip removed, 55% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2806200
