name,figure,value
kakapo_iwu,bench_lkp_latency_cycles,4
kakapo_iwu,bench_phy_wait_cells,3
kakapo_iwu,bench_rx_cycles_per_cell,27
kakapo_iwu,bench_rx_shared_cycles_per_cell,27.98
kakapo_iwu,bench_tx_bubbles,0
kakapo_iwu,bench_vc_close_cycles,2618
kakapo_iwu,cell_area_um2,954169
kakapo_iwu,core_area_um2,4.40769e+06
kakapo_iwu,die_area_um2,4.60978e+06
kakapo_iwu,excepted_endpoints,496
kakapo_iwu,exceptions,12
kakapo_iwu,hold_slack_ns,0.072567
kakapo_iwu,max_delays_ns,8.51
kakapo_iwu,period_ns,8.51
kakapo_iwu,power_mw,21.8145
kakapo_iwu,setup_slack_ns,0.431002
kakapo_iwu,synth_cells,29210
kakapo_iwu,timed_endpoints,40204
kakapo_iwu,wire_length_um,4.25283e+06
kakapo_iwu-b0,bench_lkp_latency_cycles,4
kakapo_iwu-b0,bench_phy_wait_cells,3
kakapo_iwu-b0,bench_rx_cycles_per_cell,27
kakapo_iwu-b0,bench_rx_shared_cycles_per_cell,27.98
kakapo_iwu-b0,bench_tx_bubbles,0
kakapo_iwu-b0,bench_vc_close_cycles,2618
kakapo_iwu-b0,cell_area_um2,955361
kakapo_iwu-b0,core_area_um2,4.40769e+06
kakapo_iwu-b0,die_area_um2,4.60978e+06
kakapo_iwu-b0,excepted_endpoints,496
kakapo_iwu-b0,exceptions,12
kakapo_iwu-b0,hold_slack_ns,0.059343
kakapo_iwu-b0,max_delays_ns,8.51
kakapo_iwu-b0,period_ns,8.51
kakapo_iwu-b0,power_mw,21.8125
kakapo_iwu-b0,setup_slack_ns,0.431
kakapo_iwu-b0,synth_cells,29210
kakapo_iwu-b0,timed_endpoints,40204
kakapo_iwu-b0,wire_length_um,4.25872e+06
