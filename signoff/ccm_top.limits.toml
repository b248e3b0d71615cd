# Top-level limits, from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 2.0

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["p*_rx_fclk", "p*_tx_clk", "p*_tx_fclk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Receive: valid 300 ps either side of the rising rx_fclk edge at the pins
[[timing.port]]
name = ["p*_rx_data*"]
modes = ["func"]
input_ns = [0.3, 0.7]
against = "pin"

# Transmit: every bit changes within 120 ps of the falling tx_fclk edge at the pins
[[timing.port]]
name = ["p*_tx_data*"]
modes = ["func"]
output_ns = [0.12, -0.12]
against = "pin"

[[timing.port]]
name = ["mesh_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Mesh drain, flits per 1000 core cycles in the workload run
[[goal]]
figure = "bench_mesh_flits_per_kcycle"
min = 950
