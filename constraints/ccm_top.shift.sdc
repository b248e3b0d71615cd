# ccm_top, scan shift mode. Times in ps, capacitances in fF.

# Clocks, every clock pin at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
foreach port {0 1 2 3} {
    create_clock -name p${port}_rx_fclk -period 10000 [get_ports p${port}_rx_fclk]
    create_clock -name p${port}_tx_clk -period 10000 [get_ports p${port}_tx_clk]
    # pN_tx_fclk still follows pN_tx_clk through its gate in the partition
    create_generated_clock -name p${port}_tx_fclk -source [get_ports p${port}_tx_clk] -divide_by 1 -invert \
        [get_ports p${port}_tx_fclk]
}

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their delays get 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Shift mode holds scan enable and test mode on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Ports, 4 ns each way against the mean arrival of their clock
proc shift_budget {clock inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max 4000 [get_ports $inputs]
        set_input_delay {*}$outside -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max 4000 [get_ports $outputs]
        set_output_delay {*}$outside -min 0 [get_ports $outputs]
    }
}

set core_inputs {core_rst_n mesh_out_ready[*] mesh_in_valid mesh_in_class[*] mesh_in_port[*] mesh_in_hdr[*] mesh_in_data[*]}
set core_outputs {mesh_out_valid mesh_out_class[*] mesh_out_hdr[*] mesh_out_data[*] mesh_in_ready[*]}
set ring_inputs {ring_rst_n ring_in_*}
set ring_outputs {ring_out_*}
foreach chain {24 25 26 27} {
    lappend core_inputs "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
}
lappend ring_inputs "scan_in\[28\]"
lappend ring_outputs "scan_out\[28\]"
foreach port {0 1 2 3} {
    foreach chain {0 1 2} {
        lappend core_inputs "scan_in\[[expr {6 * $port + $chain}]\]"
        lappend core_outputs "scan_out\[[expr {6 * $port + $chain}]\]"
    }
    lappend ring_inputs "scan_in\[[expr {6 * $port + 5}]\]"
    lappend ring_outputs "scan_out\[[expr {6 * $port + 5}]\]"
    shift_budget p${port}_rx_fclk [list p${port}_rx_rst_n "p${port}_rx_data\[*\]" "scan_in\[[expr {6 * $port + 3}]\]"] \
        [list "scan_out\[[expr {6 * $port + 3}]\]"]
    shift_budget p${port}_tx_clk [list p${port}_tx_rst_n "scan_in\[[expr {6 * $port + 4}]\]"] \
        [list "p${port}_tx_data\[*\]" "scan_out\[[expr {6 * $port + 4}]\]"]
}
shift_budget core_clk $core_inputs $core_outputs
shift_budget ring_clk $ring_inputs $ring_outputs

# Resets
# Asserted asynchronously and released through a synchronizer in each
# domain, as in functional mode
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n p*_rx_rst_n p*_tx_rst_n ring_rst_n}]

# Crossings
# Shift moves data only along chains, each in one clock domain. The ring
# handshake at the top keeps its functional bound, scaled to the shift period.

# Ring node handshake into core_clk, through synchronizers
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Ring node handshake back into ring_clk, through synchronizers
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
