name,figure,value
brx_chain,bench_cycles_per_residual,8
brx_chain,bench_rx_to_residual_cycles,6
brx_chain,bench_weight_loop_cycles,20
brx_chain,cell_area_um2,4552.68
brx_chain,core_area_um2,8851.21
brx_chain,die_area_um2,8960.1
brx_chain,excepted_endpoints,100
brx_chain,exceptions,9
brx_chain,hold_slack_ns,-0.000523
brx_chain,max_delays_ns,1.01725
brx_chain,period_ns,1.01725
brx_chain,power_mw,17.5382
brx_chain,setup_slack_ns,0.033673
brx_chain,synth_cells,25500
brx_chain,timed_endpoints,27374
brx_chain,wire_length_um,120774
