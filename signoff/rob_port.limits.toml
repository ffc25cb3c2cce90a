# Lubina-ROB port partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["rx_a_clk", "rx_b_clk"]
modes = ["func"]
period_ns = 0.9997
uncertainty_ns = [0.008, 0.03]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["rx_a_*", "rx_b_*"]
modes = ["func"]
input_ns = [0.1, 0.45]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"

# outline at the RTL freeze: 58% utilization
[[goal]]
figure = "die_area_um2"
max = 12100
