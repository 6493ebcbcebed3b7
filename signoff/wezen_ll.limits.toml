kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.241
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.241
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rx_valid*"
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "tx_valid*"
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "xbar_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.8
macro_mw.fakeram7_64x28 = 0.4

[[goal]]
figure = "bench_gbps"
min = 95.0

# outline at RTL freeze: 4:1 at 54% utilization of the frozen design's cells, each flop counted
# as a scan cell (reset flops with their scan multiplexer), plus the ten macros
[[goal]]
figure = "die_area_um2"
max = 21700.0
