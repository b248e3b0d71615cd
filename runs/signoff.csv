name,figure,value
ccm_port,bench_all_req_flits_per_kcycle,997
ccm_port,bench_cycles,12855
ccm_port,bench_mesh_flits_per_kcycle,1000
ccm_port,cell_area_um2,11255.8
ccm_port,core_area_um2,20340.1
ccm_port,die_area_um2,20967.3
ccm_port,excepted_endpoints,5725
ccm_port,exceptions,36
ccm_port,hold_slack_ns,0.013981
ccm_port,max_delays_ns,11.388
ccm_port,multicycles,-1
ccm_port,period_ns,0.888
ccm_port,power_mw,14.3964
ccm_port,setup_slack_ns,0.010331
ccm_port,synth_cells,55942
ccm_port,timed_endpoints,68171
ccm_port,wire_length_um,549501
