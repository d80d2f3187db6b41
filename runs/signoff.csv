name,figure,value
brisling_rxic,bench_cycles_per_residual,8
brisling_rxic,bench_rx_to_residual_cycles,6
brisling_rxic,bench_weight_loop_cycles,20
brisling_rxic,cell_area_um2,3880.89
brisling_rxic,core_area_um2,55495.6
brisling_rxic,die_area_um2,55856.7
brisling_rxic,excepted_endpoints,398
brisling_rxic,exceptions,12
brisling_rxic,hold_slack_ns,0.014238
brisling_rxic,max_delays_ns,1.01725
brisling_rxic,period_ns,1.01725
brisling_rxic,power_mw,136.161
brisling_rxic,setup_slack_ns,0.060211
brisling_rxic,synth_cells,15476
brisling_rxic,timed_endpoints,27453
brisling_rxic,wire_length_um,437944
brx_chain,bench_cycles_per_residual,8
brx_chain,bench_rx_to_residual_cycles,6
brx_chain,bench_weight_loop_cycles,20
brx_chain,cell_area_um2,4436.14
brx_chain,core_area_um2,7849.78
brx_chain,die_area_um2,7950.36
brx_chain,excepted_endpoints,112
brx_chain,exceptions,11
brx_chain,hold_slack_ns,0.010034
brx_chain,max_delays_ns,1.01725
brx_chain,period_ns,1.01725
brx_chain,power_mw,15.1138
brx_chain,setup_slack_ns,0.02956
brx_chain,synth_cells,22305
brx_chain,timed_endpoints,27570
brx_chain,wire_length_um,117367
