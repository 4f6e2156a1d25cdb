name,figure,value
channel_group,bench_frame_cycles,4096
channel_group,bench_loop_latency_cycles,20
channel_group,cell_area_um2,244027
channel_group,core_area_um2,458667
channel_group,die_area_um2,474142
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.105662
channel_group,period_ns,12
channel_group,power_mw,7.1125
channel_group,setup_slack_ns,0.346884
channel_group,synth_cells,17546
channel_group,timed_endpoints,21403
channel_group,wire_length_um,705296
sooke_fgd,bench_frame_cycles,4096
sooke_fgd,bench_loop_latency_cycles,20
sooke_fgd,cell_area_um2,327822
sooke_fgd,core_area_um2,4.51664e+06
sooke_fgd,die_area_um2,4.55731e+06
sooke_fgd,excepted_endpoints,354
sooke_fgd,exceptions,16
sooke_fgd,hold_slack_ns,0.092979
sooke_fgd,max_delays_ns,36
sooke_fgd,period_ns,12
sooke_fgd,power_mw,62.5861
sooke_fgd,setup_slack_ns,1.66478
sooke_fgd,synth_cells,14663
sooke_fgd,timed_endpoints,27604
sooke_fgd,wire_length_um,1.7793e+06
sooke_fgd_eco,bench_frame_cycles,4096
sooke_fgd_eco,bench_loop_latency_cycles,20
sooke_fgd_eco,cell_area_um2,328231
sooke_fgd_eco,core_area_um2,4.51664e+06
sooke_fgd_eco,die_area_um2,4.55731e+06
sooke_fgd_eco,excepted_endpoints,354
sooke_fgd_eco,exceptions,16
sooke_fgd_eco,hold_slack_ns,0.092979
sooke_fgd_eco,max_delays_ns,36
sooke_fgd_eco,period_ns,12
sooke_fgd_eco,power_mw,62.5893
sooke_fgd_eco,setup_slack_ns,0.249285
sooke_fgd_eco,synth_cells,14554
sooke_fgd_eco,timed_endpoints,27604
sooke_fgd_eco,wire_length_um,1.78324e+06
