name,figure,value
brisling_rxic,bench_cycles_per_residual,8
brisling_rxic,bench_rx_to_residual_cycles,6
brisling_rxic,bench_weight_loop_cycles,20
brisling_rxic,cell_area_um2,3949.84
brisling_rxic,core_area_um2,55495.6
brisling_rxic,die_area_um2,55856.7
brisling_rxic,excepted_endpoints,398
brisling_rxic,exceptions,12
brisling_rxic,hold_slack_ns,0.015362
brisling_rxic,max_delays_ns,1.01725
brisling_rxic,own_power_mw,9.1153
brisling_rxic,period_ns,1.01725
brisling_rxic,power_mw,132.296
brisling_rxic,setup_slack_ns,0.035808
brisling_rxic,synth_cells,15504
brisling_rxic,timed_endpoints,27593
brisling_rxic,wire_length_um,452237
brisling_rxic_eco,bench_cycles_per_residual,8
brisling_rxic_eco,bench_rx_to_residual_cycles,6
brisling_rxic_eco,bench_weight_loop_cycles,20
brisling_rxic_eco,cell_area_um2,3949.84
brisling_rxic_eco,core_area_um2,55495.6
brisling_rxic_eco,die_area_um2,55856.7
brisling_rxic_eco,excepted_endpoints,398
brisling_rxic_eco,exceptions,12
brisling_rxic_eco,hold_slack_ns,0.015361
brisling_rxic_eco,max_delays_ns,1.01725
brisling_rxic_eco,own_power_mw,9.12406
brisling_rxic_eco,period_ns,1.01725
brisling_rxic_eco,power_mw,132.305
brisling_rxic_eco,setup_slack_ns,0.035184
brisling_rxic_eco,synth_cells,15491
brisling_rxic_eco,timed_endpoints,27595
brisling_rxic_eco,wire_length_um,454239
brisling_rxic_fast,bench_cycles_per_residual,8
brisling_rxic_fast,bench_rx_to_residual_cycles,6
brisling_rxic_fast,bench_weight_loop_cycles,23
brisling_rxic_fast,cell_area_um2,4093.7
brisling_rxic_fast,core_area_um2,63179.8
brisling_rxic_fast,die_area_um2,63583.6
brisling_rxic_fast,excepted_endpoints,404
brisling_rxic_fast,exceptions,12
brisling_rxic_fast,hold_slack_ns,0.012634
brisling_rxic_fast,max_delays_ns,0.813802
brisling_rxic_fast,period_ns,0.813802
brisling_rxic_fast,power_mw,179.445
brisling_rxic_fast,setup_slack_ns,0.046375
brisling_rxic_fast,synth_cells,15914
brisling_rxic_fast,timed_endpoints,28235
brisling_rxic_fast,wire_length_um,496365
brisling_rxic_gain16,bench_cycles_per_residual,8
brisling_rxic_gain16,bench_rx_to_residual_cycles,6
brisling_rxic_gain16,bench_weight_loop_cycles,20
brisling_rxic_gain16,cell_area_um2,4106.89
brisling_rxic_gain16,core_area_um2,59437.4
brisling_rxic_gain16,die_area_um2,59820.4
brisling_rxic_gain16,excepted_endpoints,398
brisling_rxic_gain16,exceptions,12
brisling_rxic_gain16,hold_slack_ns,0.011958
brisling_rxic_gain16,max_delays_ns,1.01725
brisling_rxic_gain16,period_ns,1.01725
brisling_rxic_gain16,power_mw,155.668
brisling_rxic_gain16,setup_slack_ns,0.066247
brisling_rxic_gain16,synth_cells,15505
brisling_rxic_gain16,timed_endpoints,27797
brisling_rxic_gain16,wire_length_um,429909
brisling_rxic_tall,bench_cycles_per_residual,8
brisling_rxic_tall,bench_rx_to_residual_cycles,6
brisling_rxic_tall,bench_weight_loop_cycles,20
brisling_rxic_tall,cell_area_um2,3770.55
brisling_rxic_tall,core_area_um2,55354.8
brisling_rxic_tall,die_area_um2,55648.8
brisling_rxic_tall,excepted_endpoints,396
brisling_rxic_tall,exceptions,12
brisling_rxic_tall,hold_slack_ns,0.014122
brisling_rxic_tall,max_delays_ns,1.01725
brisling_rxic_tall,own_power_mw,8.85556
brisling_rxic_tall,period_ns,1.01725
brisling_rxic_tall,power_mw,132.918
brisling_rxic_tall,setup_slack_ns,0.035682
brisling_rxic_tall,synth_cells,15491
brisling_rxic_tall,timed_endpoints,27595
brisling_rxic_tall,wire_length_um,317506
brx_chain,bench_cycles_per_residual,8
brx_chain,bench_rx_to_residual_cycles,6
brx_chain,bench_weight_loop_cycles,20
brx_chain,cell_area_um2,4565.35
brx_chain,core_area_um2,7849.78
brx_chain,die_area_um2,7950.36
brx_chain,excepted_endpoints,112
brx_chain,exceptions,11
brx_chain,hold_slack_ns,0.010131
brx_chain,max_delays_ns,1.01725
brx_chain,own_power_mw,14.4831
brx_chain,period_ns,1.01725
brx_chain,power_mw,14.4831
brx_chain,setup_slack_ns,0.051261
brx_chain,synth_cells,22617
brx_chain,timed_endpoints,27588
brx_chain,wire_length_um,119322
brx_chain_fast,bench_cycles_per_residual,8
brx_chain_fast,bench_rx_to_residual_cycles,6
brx_chain_fast,bench_weight_loop_cycles,23
brx_chain_fast,cell_area_um2,5243.62
brx_chain_fast,core_area_um2,9135.83
brx_chain_fast,die_area_um2,9247.07
brx_chain_fast,excepted_endpoints,112
brx_chain_fast,exceptions,11
brx_chain_fast,hold_slack_ns,0.010189
brx_chain_fast,max_delays_ns,0.813802
brx_chain_fast,period_ns,0.813802
brx_chain_fast,power_mw,21.5219
brx_chain_fast,setup_slack_ns,0.024748
brx_chain_fast,synth_cells,26297
brx_chain_fast,timed_endpoints,32080
brx_chain_fast,wire_length_um,124118
brx_chain_gain16,bench_cycles_per_residual,8
brx_chain_gain16,bench_rx_to_residual_cycles,6
brx_chain_gain16,bench_weight_loop_cycles,20
brx_chain_gain16,cell_area_um2,4580.03
brx_chain_gain16,core_area_um2,7765.6
brx_chain_gain16,die_area_um2,7868.56
brx_chain_gain16,excepted_endpoints,112
brx_chain_gain16,exceptions,11
brx_chain_gain16,hold_slack_ns,0.009467
brx_chain_gain16,max_delays_ns,1.01725
brx_chain_gain16,period_ns,1.01725
brx_chain_gain16,power_mw,15.1593
brx_chain_gain16,setup_slack_ns,0.029181
brx_chain_gain16,synth_cells,22607
brx_chain_gain16,timed_endpoints,27704
brx_chain_gain16,wire_length_um,120216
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
