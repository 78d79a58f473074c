# Juazeiro-PSD: the specification's limits for the full chip

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; this ceiling is twice that estimate
cells = 64000

# sign-off corners
[[corner]]
name = "slow_1p08V_125C"
[[corner]]
name = "typ_1p20V_25C"
[[corner]]
name = "fast_1p32V_m40C"

[limits]
# 2% per rail at 1.25 times the workload's power; static drop scales with current, so 2 / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# forwarded event clock, core_clk divided by 2
[[timing.clock]]
name = ["evt_clk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

# shift and capture run from the test clock pad
[[timing.clock]]
name = ["test_clk"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# any other clock, in any mode
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# ADC lanes: settle 4.5 ns after each forwarded edge, hold 1 ns past the next
[[timing.port]]
name = ["adc_data*", "adc_frame"]
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"

# event port: 7 ns before the forwarded edge, 1 ns after it
[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func"]
output_ns = [-1.0, 7.0]
against = "pin"

# control ring: 40 ns each way
[[timing.port]]
name = ["ring_din", "ring_load"]
modes = ["func"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["ring_dout"]
modes = ["func"]
output_ns = [0.0, 40.0]
against = "pin"

# sustained workload: 16 channels at 6.25 MS/s
[[goal]]
figure = "bench_channel_msps"
min = 99.5

# die outline from RTL freeze: the south pad row sets the 3441 um width, and 52% core
# utilisation of the frozen design sets the 2300 um height (7,914,300 um2)
[[goal]]
figure = "die_area_um2"
max = 7914500
