# Photinia-RSP limits, from its specification
kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 32,000 cells, since synthesis settings alone move the count by half
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% at 1.25 times the peak load is 1.6% at the peak, since static drop scales with current
[limits]
ir_drop_pct = 1.6

# peak load: both lanes at four passes while samples stream, between the workload run's two marks
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

[routing]
top_layer = "Metal5"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "host_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift at 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC data valid 1.0 to 4.5 ns after the forwarded clock
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

[[timing.port]]
name = "adc_sync"
modes = ["func", "bist"]
input_ns = [1.0, 4.5]
against = "pin"

# host link: inputs valid 10 ns after host_clk and held 2 ns, outputs 12 ns clock-to-out
[[timing.port]]
name = "host_rx_*"
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
against = "pin"

[[timing.port]]
name = "host_tx_*"
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
against = "pin"

# scan shift: the same input window and clock-to-out against the 40 ns test clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 28.0]
against = "pin"

# board drive and 10 pF load on every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# a lane finishes a gate at four passes in at most 5,000 core cycles
[[goal]]
figure = "bench_gate_cycles"
max = 5000

# the die, fixed at RTL freeze: a 2696 um square, from 56% core utilization
[[goal]]
figure = "die_area_um2"
max = 7268416
