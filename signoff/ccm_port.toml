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

# PHY pins: drivers and loads of the specification's link interface
[[timing.port]]
name = ["rx_data*", "tx_data*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
