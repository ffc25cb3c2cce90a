# Lubina-ROB top level: the specification's limits
kind = "block"
kit = "asap7"
# planned size at 48 entries per port: 65,000 cells, doubled as the ceiling
cells = 130000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["p*_rx_a_clk", "p*_rx_b_clk"]
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["p*_rx_a_*", "p*_rx_b_*"]
modes = ["func"]
input_ns = [0.1, 0.45]
against = "pin"

[[timing.port]]
name = ["p*_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_issue_rate"
min = 1.0

[[goal]]
figure = "bench_retire_rate"
min = 1.0

[[goal]]
figure = "bench_completion_latency"
max = 14

# outline at the RTL freeze: the partition row at 58% utilization and the memory band
[[goal]]
figure = "die_area_um2"
max = 248000
