# Nautical-CC tall-outline derivative sign-off limits, from the specification
# (statement of work, Targets), at LANES = 3 with the error weights, on an
# outline 1:1.5 wide to tall with the data flowing from north to south
kind = "block"
kit = "asap7"

# Planned size: the specification estimates about 50,000 cells. Sign-off
# accepts synthesized cells up to 1.5 times this setting.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 0.9

# Functional mode clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on both clocks
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Tile input, north edge
[[timing.port]]
name = ["tile_valid", "tile_last", "tile_data*", "tile_addr*"]
modes = ["func"]
input_ns = [0.0, 0.360]
against = "mean"

[[timing.port]]
name = ["tile_ready"]
modes = ["func"]
output_ns = [0.0, 0.400]
against = "mean"

# Line output, south edge
[[timing.port]]
name = ["line_valid", "line_data*", "line_addr*", "line_last"]
modes = ["func"]
output_ns = [0.0, 0.450]
against = "mean"

[[timing.port]]
name = ["line_ready"]
modes = ["func"]
input_ns = [0.0, 0.500]
against = "mean"

# Register port, west edge, on cfg_clk
[[timing.port]]
name = ["cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]
against = "mean"

# Every port in scan shift, on its 100 MHz clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "mean"

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_tile_interval_cycles"
max = 16.0

[[goal]]
figure = "bench_latency_cycles"
max = 136

# Standard-cell power on the workload: flops, clock tree and logic, without
# the register files. Release 2.0's cap, which its error weights database
# meets at 43.0 mW.
[[goal]]
figure = "cell_power_mw"
value = "sequential_power_mw + clock_power_mw + combinational_power_mw"
max = 48.0

# Outline: cells, taps and macros at 54% utilization at the start of
# placement, 1:1.5, as the floorplan derived it (157.572 x 234.630 um,
# 36,971 um2)
[[goal]]
figure = "die_area_um2"
max = 37000
