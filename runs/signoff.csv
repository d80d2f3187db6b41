name,figure,value
brisling_rxic,bench_cycles_per_residual,8
brisling_rxic,bench_rx_to_residual_cycles,6
brisling_rxic,bench_weight_loop_cycles,20
brisling_rxic,cell_area_um2,4129.97
brisling_rxic,core_area_um2,55495.6
brisling_rxic,die_area_um2,55856.7
brisling_rxic,excepted_endpoints,398
brisling_rxic,exceptions,12
brisling_rxic,hold_slack_ns,0.01193
brisling_rxic,max_delays_ns,1.01725
brisling_rxic,own_power_mw,9.43465
brisling_rxic,period_ns,1.01725
brisling_rxic,power_mw,133.6
brisling_rxic,setup_slack_ns,0.059744
brisling_rxic,synth_cells,15476
brisling_rxic,timed_endpoints,27577
brisling_rxic,wire_length_um,444504
brisling_rxic_eco,bench_cycles_per_residual,8
brisling_rxic_eco,bench_rx_to_residual_cycles,6
brisling_rxic_eco,bench_weight_loop_cycles,20
brisling_rxic_eco,cell_area_um2,4129.97
brisling_rxic_eco,core_area_um2,55495.6
brisling_rxic_eco,die_area_um2,55856.7
brisling_rxic_eco,excepted_endpoints,398
brisling_rxic_eco,exceptions,12
brisling_rxic_eco,hold_slack_ns,0.011938
brisling_rxic_eco,max_delays_ns,1.01725
brisling_rxic_eco,own_power_mw,9.44155
brisling_rxic_eco,period_ns,1.01725
brisling_rxic_eco,power_mw,133.607
brisling_rxic_eco,setup_slack_ns,0.059341
brisling_rxic_eco,synth_cells,15682
brisling_rxic_eco,timed_endpoints,27579
brisling_rxic_eco,wire_length_um,446692
brisling_rxic_fast,bench_cycles_per_residual,8
brisling_rxic_fast,bench_rx_to_residual_cycles,6
brisling_rxic_fast,bench_weight_loop_cycles,23
brisling_rxic_fast,cell_area_um2,4218.99
brisling_rxic_fast,core_area_um2,63179.8
brisling_rxic_fast,die_area_um2,63583.6
brisling_rxic_fast,excepted_endpoints,404
brisling_rxic_fast,exceptions,12
brisling_rxic_fast,hold_slack_ns,0.014415
brisling_rxic_fast,max_delays_ns,0.813802
brisling_rxic_fast,period_ns,0.813802
brisling_rxic_fast,power_mw,180.459
brisling_rxic_fast,setup_slack_ns,0.044122
brisling_rxic_fast,synth_cells,15972
brisling_rxic_fast,timed_endpoints,28219
brisling_rxic_fast,wire_length_um,504792
brisling_rxic_gain16,bench_cycles_per_residual,8
brisling_rxic_gain16,bench_rx_to_residual_cycles,6
brisling_rxic_gain16,bench_weight_loop_cycles,20
brisling_rxic_gain16,cell_area_um2,4216.24
brisling_rxic_gain16,core_area_um2,59437.4
brisling_rxic_gain16,die_area_um2,59820.4
brisling_rxic_gain16,excepted_endpoints,398
brisling_rxic_gain16,exceptions,12
brisling_rxic_gain16,hold_slack_ns,0.006317
brisling_rxic_gain16,max_delays_ns,1.01725
brisling_rxic_gain16,period_ns,1.01725
brisling_rxic_gain16,power_mw,154.734
brisling_rxic_gain16,setup_slack_ns,0.05227
brisling_rxic_gain16,synth_cells,15537
brisling_rxic_gain16,timed_endpoints,27781
brisling_rxic_gain16,wire_length_um,449427
brisling_rxic_tall,bench_cycles_per_residual,8
brisling_rxic_tall,bench_rx_to_residual_cycles,6
brisling_rxic_tall,bench_weight_loop_cycles,20
brisling_rxic_tall,cell_area_um2,3725.89
brisling_rxic_tall,core_area_um2,55354.8
brisling_rxic_tall,die_area_um2,55648.8
brisling_rxic_tall,excepted_endpoints,398
brisling_rxic_tall,exceptions,12
brisling_rxic_tall,hold_slack_ns,0.01173
brisling_rxic_tall,max_delays_ns,1.01725
brisling_rxic_tall,own_power_mw,9.24087
brisling_rxic_tall,period_ns,1.01725
brisling_rxic_tall,power_mw,133.184
brisling_rxic_tall,setup_slack_ns,0.066802
brisling_rxic_tall,synth_cells,15682
brisling_rxic_tall,timed_endpoints,27581
brisling_rxic_tall,wire_length_um,315856
brx_chain,bench_cycles_per_residual,8
brx_chain,bench_rx_to_residual_cycles,6
brx_chain,bench_weight_loop_cycles,20
brx_chain,cell_area_um2,4559.2
brx_chain,core_area_um2,7849.78
brx_chain,die_area_um2,7950.36
brx_chain,excepted_endpoints,112
brx_chain,exceptions,11
brx_chain,hold_slack_ns,0.009758
brx_chain,max_delays_ns,1.01725
brx_chain,own_power_mw,14.7168
brx_chain,period_ns,1.01725
brx_chain,power_mw,14.7168
brx_chain,setup_slack_ns,0.04384
brx_chain,synth_cells,22679
brx_chain,timed_endpoints,27570
brx_chain,wire_length_um,115058
brx_chain_fast,bench_cycles_per_residual,8
brx_chain_fast,bench_rx_to_residual_cycles,6
brx_chain_fast,bench_weight_loop_cycles,23
brx_chain_fast,cell_area_um2,5234.39
brx_chain_fast,core_area_um2,9135.83
brx_chain_fast,die_area_um2,9247.07
brx_chain_fast,excepted_endpoints,112
brx_chain_fast,exceptions,11
brx_chain_fast,hold_slack_ns,0.011114
brx_chain_fast,max_delays_ns,0.813802
brx_chain_fast,period_ns,0.813802
brx_chain_fast,power_mw,21.7003
brx_chain_fast,setup_slack_ns,0.049039
brx_chain_fast,synth_cells,26494
brx_chain_fast,timed_endpoints,32062
brx_chain_fast,wire_length_um,126859
brx_chain_gain16,bench_cycles_per_residual,8
brx_chain_gain16,bench_rx_to_residual_cycles,6
brx_chain_gain16,bench_weight_loop_cycles,20
brx_chain_gain16,cell_area_um2,4562.65
brx_chain_gain16,core_area_um2,7765.6
brx_chain_gain16,die_area_um2,7868.56
brx_chain_gain16,excepted_endpoints,112
brx_chain_gain16,exceptions,11
brx_chain_gain16,hold_slack_ns,0.011673
brx_chain_gain16,max_delays_ns,1.01725
brx_chain_gain16,period_ns,1.01725
brx_chain_gain16,power_mw,14.9182
brx_chain_gain16,setup_slack_ns,0.046975
brx_chain_gain16,synth_cells,22635
brx_chain_gain16,timed_endpoints,27686
brx_chain_gain16,wire_length_um,119425
brx_chain_tall,bench_cycles_per_residual,8
brx_chain_tall,bench_rx_to_residual_cycles,6
brx_chain_tall,bench_weight_loop_cycles,20
brx_chain_tall,cell_area_um2,4548.26
brx_chain_tall,core_area_um2,7849.23
brx_chain_tall,die_area_um2,7945.72
brx_chain_tall,excepted_endpoints,112
brx_chain_tall,exceptions,11
brx_chain_tall,hold_slack_ns,0.00643
brx_chain_tall,max_delays_ns,1.01725
brx_chain_tall,own_power_mw,14.6985
brx_chain_tall,period_ns,1.01725
brx_chain_tall,power_mw,14.6985
brx_chain_tall,setup_slack_ns,0.040156
brx_chain_tall,synth_cells,22617
brx_chain_tall,timed_endpoints,27588
brx_chain_tall,wire_length_um,118548
