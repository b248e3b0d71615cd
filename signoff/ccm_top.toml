include = "signoff/ccm_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ccm_top/1_synth.v"
odb = "build/ccm_top/6_final.odb"
gds = "build/ccm_top/6_final.gds"

# The scan stage swaps flops for scan flops, stitches the chains and gates
# the top's scan outputs with scan_en, all after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and scan output gates are added after synthesis"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/sram/fakeram_256x64.sv"]

[[macro]]
name = "ccm_port"
lef = "build/ccm_port/ccm_port.lef"
gds = "build/ccm_port/6_final.gds"
lib = { slow = "build/ccm_port/ccm_port_slow.lib", fast = "build/ccm_port/ccm_port_fast.lib", typical = "build/ccm_port/ccm_port_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ccm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_top.shift.sdc"]

# PHY and mesh pins: drivers and loads of the specification's interfaces.
# The drivers are BUFx4 of the flops' flavour, which is LVT.
[[timing.port]]
name = ["p*_rx_data*", "p*_tx_data*", "p*_tx_fclk", "mesh_*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in functional mode, where scan_en holds them idle
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.444]

# Every other pin: the same driver, and 10 fF as on the interfaces
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clock-domain crossings of the top's own logic, each behind ccm_sync or a
# reset synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ack_q", "u_ring_node.request_q"]
reason = "the ring node's request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.sync"]
reason = "ring reset, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync"]
reason = "core reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
to = ["u_ring_node.out_bytes"]
reason = "register read data, held until the synchronized acknowledge takes it into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_wdata", "u_ring_node.reg_write", "u_ring_node.reg_addr"]
to = ["u_regs.scratch", "u_regs.reg_rdata"]
reason = "register address and write data, held in ring_clk until the synchronized request takes them into core_clk"

# Each reset pin of a partition goes straight to the partition, which
# releases it through a reset synchronizer in each of its domains; those
# crossings are inside the macro, where this check does not look, and the
# partition's own sign-off checks them
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_port*.core_rst_n"]
reason = "core reset into the partitions, synchronized inside each partition (its own crossings check)"

[[crossing]]
scheme = "other"
from = ["ring_rst_n"]
to = ["u_port*.ring_rst_n"]
reason = "ring reset into the partitions, synchronized inside each partition (its own crossings check)"

[[crossing]]
scheme = "other"
from = ["p*_rx_rst_n"]
to = ["u_port*.rx_rst_n"]
reason = "receive PHY reset of each port, synchronized inside its partition (its own crossings check)"

[[crossing]]
scheme = "other"
from = ["p*_tx_rst_n"]
to = ["u_port*.tx_rst_n"]
reason = "transmit PHY reset of each port, synchronized inside its partition (its own crossings check)"

# The header's port field (bits 63:62) tells the port that received a
# message on mesh out; a mesh-in message's port is mesh_in_port, and the
# field is dropped (specification, Message header)
[[allow]]
what = "unread_input"
names = ["mesh_in_hdr[62]", "mesh_in_hdr[63]"]
reason = "port field of the header, meaningful on mesh out only; mesh in steers by mesh_in_port"

# Code that no legal input reaches
[[coverage.exclude]]
module = "ccm_ring_node"
text = ["(phase <= PHASE_LAST_IN) && !stage_valid"]
reason = "ring_in_valid falls inside a packet only for a packet shorter than the six bytes that the interface defines, and no node sends one"

[[coverage.exclude]]
module = "ccm_tx_link"
text = ["default: begin"]
reason = "answer kind 3 is not defined on the link, so a partner never sends it and the store keeps its state for it"

# The chip's bumps, one a rail every 50.0 um, each on the nearest M7 strap
# of its net. Written by scripts/power_sources.tcl from the top's power grid.
[power]
sources.VDD = [
    ["M7", 28.752, 26.080], ["M7", 28.752, 76.080], ["M7", 28.752, 126.080], ["M7", 28.752, 176.080],
    ["M7", 28.752, 226.080], ["M7", 28.752, 276.080], ["M7", 28.752, 326.080], ["M7", 71.952, 26.080],
    ["M7", 71.952, 76.080], ["M7", 71.952, 126.080], ["M7", 71.952, 176.080], ["M7", 71.952, 226.080],
    ["M7", 71.952, 276.080], ["M7", 71.952, 326.080], ["M7", 125.952, 26.080], ["M7", 125.952, 76.080],
    ["M7", 125.952, 126.080], ["M7", 125.952, 176.080], ["M7", 125.952, 226.080], ["M7", 125.952, 276.080],
    ["M7", 125.952, 326.080], ["M7", 179.952, 26.080], ["M7", 179.952, 76.080], ["M7", 179.952, 126.080],
    ["M7", 179.952, 176.080], ["M7", 179.952, 226.080], ["M7", 179.952, 276.080], ["M7", 179.952, 326.080],
    ["M7", 223.152, 26.080], ["M7", 223.152, 76.080], ["M7", 223.152, 126.080], ["M7", 223.152, 176.080],
    ["M7", 223.152, 226.080], ["M7", 223.152, 276.080], ["M7", 223.152, 326.080], ["M7", 277.152, 26.080],
    ["M7", 277.152, 76.080], ["M7", 277.152, 126.080], ["M7", 277.152, 176.080], ["M7", 277.152, 226.080],
    ["M7", 277.152, 276.080], ["M7", 277.152, 326.080], ["M7", 331.152, 26.080], ["M7", 331.152, 76.080],
    ["M7", 331.152, 126.080], ["M7", 331.152, 176.080], ["M7", 331.152, 226.080], ["M7", 331.152, 276.080],
    ["M7", 331.152, 326.080], ["M7", 374.352, 26.080], ["M7", 374.352, 76.080], ["M7", 374.352, 126.080],
    ["M7", 374.352, 176.080], ["M7", 374.352, 226.080], ["M7", 374.352, 276.080], ["M7", 374.352, 326.080],
    ["M7", 428.352, 26.080], ["M7", 428.352, 76.080], ["M7", 428.352, 126.080], ["M7", 428.352, 176.080],
    ["M7", 428.352, 226.080], ["M7", 428.352, 276.080], ["M7", 428.352, 326.080], ["M7", 471.552, 26.080],
    ["M7", 471.552, 76.080], ["M7", 471.552, 126.080], ["M7", 471.552, 176.080], ["M7", 471.552, 226.080],
    ["M7", 471.552, 276.080], ["M7", 471.552, 326.080], ["M7", 525.552, 26.080], ["M7", 525.552, 76.080],
    ["M7", 525.552, 126.080], ["M7", 525.552, 176.080], ["M7", 525.552, 226.080], ["M7", 525.552, 276.080],
    ["M7", 525.552, 326.080], ["M7", 579.552, 26.080], ["M7", 579.552, 76.080], ["M7", 579.552, 126.080],
    ["M7", 579.552, 176.080], ["M7", 579.552, 226.080], ["M7", 579.552, 276.080], ["M7", 579.552, 326.080],
]
sources.VSS = [
    ["M7", 49.680, 51.080], ["M7", 49.680, 101.080], ["M7", 49.680, 151.080], ["M7", 49.680, 201.080],
    ["M7", 49.680, 251.080], ["M7", 49.680, 301.080], ["M7", 49.680, 351.080], ["M7", 103.680, 51.080],
    ["M7", 103.680, 101.080], ["M7", 103.680, 151.080], ["M7", 103.680, 201.080], ["M7", 103.680, 251.080],
    ["M7", 103.680, 301.080], ["M7", 103.680, 351.080], ["M7", 146.880, 51.080], ["M7", 146.880, 101.080],
    ["M7", 146.880, 151.080], ["M7", 146.880, 201.080], ["M7", 146.880, 251.080], ["M7", 146.880, 301.080],
    ["M7", 146.880, 351.080], ["M7", 200.880, 51.080], ["M7", 200.880, 101.080], ["M7", 200.880, 151.080],
    ["M7", 200.880, 201.080], ["M7", 200.880, 251.080], ["M7", 200.880, 301.080], ["M7", 200.880, 351.080],
    ["M7", 254.880, 51.080], ["M7", 254.880, 101.080], ["M7", 254.880, 151.080], ["M7", 254.880, 201.080],
    ["M7", 254.880, 251.080], ["M7", 254.880, 301.080], ["M7", 254.880, 351.080], ["M7", 298.080, 51.080],
    ["M7", 298.080, 101.080], ["M7", 298.080, 151.080], ["M7", 298.080, 201.080], ["M7", 298.080, 251.080],
    ["M7", 298.080, 301.080], ["M7", 298.080, 351.080], ["M7", 352.080, 51.080], ["M7", 352.080, 101.080],
    ["M7", 352.080, 151.080], ["M7", 352.080, 201.080], ["M7", 352.080, 251.080], ["M7", 352.080, 301.080],
    ["M7", 352.080, 351.080], ["M7", 406.080, 51.080], ["M7", 406.080, 101.080], ["M7", 406.080, 151.080],
    ["M7", 406.080, 201.080], ["M7", 406.080, 251.080], ["M7", 406.080, 301.080], ["M7", 406.080, 351.080],
    ["M7", 449.280, 51.080], ["M7", 449.280, 101.080], ["M7", 449.280, 151.080], ["M7", 449.280, 201.080],
    ["M7", 449.280, 251.080], ["M7", 449.280, 301.080], ["M7", 449.280, 351.080], ["M7", 503.280, 51.080],
    ["M7", 503.280, 101.080], ["M7", 503.280, 151.080], ["M7", 503.280, 201.080], ["M7", 503.280, 251.080],
    ["M7", 503.280, 301.080], ["M7", 503.280, 351.080], ["M7", 546.480, 51.080], ["M7", 546.480, 101.080],
    ["M7", 546.480, 151.080], ["M7", 546.480, 201.080], ["M7", 546.480, 251.080], ["M7", 546.480, 301.080],
    ["M7", 546.480, 351.080],
]
