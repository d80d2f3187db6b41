name,figure,value
brisling_rxic,bench_cycles_per_residual,8
brisling_rxic,bench_rx_to_residual_cycles,6
brisling_rxic,bench_weight_loop_cycles,20
brisling_rxic,cell_area_um2,3980.21
brisling_rxic,core_area_um2,55495.6
brisling_rxic,die_area_um2,55856.7
brisling_rxic,excepted_endpoints,398
brisling_rxic,exceptions,12
brisling_rxic,hold_slack_ns,0.014915
brisling_rxic,max_delays_ns,1.01725
brisling_rxic,period_ns,1.01725
brisling_rxic,power_mw,135.749
brisling_rxic,setup_slack_ns,0.059976
brisling_rxic,synth_cells,15476
brisling_rxic,timed_endpoints,27577
brisling_rxic,wire_length_um,436091
brisling_rxic_eco,bench_cycles_per_residual,8
brisling_rxic_eco,bench_rx_to_residual_cycles,6
brisling_rxic_eco,bench_weight_loop_cycles,20
brisling_rxic_eco,cell_area_um2,3980.21
brisling_rxic_eco,core_area_um2,55495.6
brisling_rxic_eco,die_area_um2,55856.7
brisling_rxic_eco,excepted_endpoints,398
brisling_rxic_eco,exceptions,12
brisling_rxic_eco,hold_slack_ns,0.01493
brisling_rxic_eco,max_delays_ns,1.01725
brisling_rxic_eco,period_ns,1.01725
brisling_rxic_eco,power_mw,135.757
brisling_rxic_eco,setup_slack_ns,0.059037
brisling_rxic_eco,synth_cells,15682
brisling_rxic_eco,timed_endpoints,27579
brisling_rxic_eco,wire_length_um,438234
brx_chain,bench_cycles_per_residual,8
brx_chain,bench_rx_to_residual_cycles,6
brx_chain,bench_weight_loop_cycles,20
brx_chain,cell_area_um2,4528.55
brx_chain,core_area_um2,7849.78
brx_chain,die_area_um2,7950.36
brx_chain,excepted_endpoints,112
brx_chain,exceptions,11
brx_chain,hold_slack_ns,0.012177
brx_chain,max_delays_ns,1.01725
brx_chain,period_ns,1.01725
brx_chain,power_mw,15.0969
brx_chain,setup_slack_ns,0.039191
brx_chain,synth_cells,22305
brx_chain,timed_endpoints,27570
brx_chain,wire_length_um,117441
