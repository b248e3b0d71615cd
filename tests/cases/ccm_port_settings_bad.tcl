# ccm_port settings with two faults for check_floorplan: routing up to M6 and
# a floorplan at 65% utilization
set core_utilization 0.65
set area_growth 1.15
set core_aspect 1.333
set core_margin_rows 4
set scan_chains {0 core_clk 1 core_clk 2 core_clk 3 rx_fclk 4 tx_clk 5 ring_clk}
set place_density 0.62
set max_routing_layer M6
set max_supply_layer M5
