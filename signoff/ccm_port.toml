include = "signoff/ccm_port.limits.toml"
design = "designs/ccm_port.json"
patience = 4

[files]
synth = "build/ccm_port/1_synth.v"
odb = "build/ccm_port/6_final.odb"
gds = "build/ccm_port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ccm_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_port.shift.sdc"]

# Port budgets of the partition, as its SDC sets them: the PHY pins as at
# the top, the bus toward the top from the mean core_clk arrival
[[timing.port]]
name = ["rx_data*"]
modes = ["func"]
input_ns = [0.3, 0.7]
against = "pin"
load_ff = 10

[[timing.port]]
name = ["tx_data*", "tx_fclk"]
modes = ["func"]
output_ns = [0.12, -0.12]
against = "pin"
load_ff = 10

[[timing.port]]
name = ["ring_*", "node_id*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.444]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
