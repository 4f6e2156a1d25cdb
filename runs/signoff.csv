name,figure,value
channel_group,bench_frame_cycles,4096
channel_group,bench_loop_latency_cycles,20
channel_group,cell_area_um2,249225
channel_group,core_area_um2,458300
channel_group,die_area_um2,473664
channel_group,excepted_endpoints,0
channel_group,exceptions,4
channel_group,hold_slack_ns,0.111162
channel_group,period_ns,12
channel_group,power_mw,7.29739
channel_group,setup_slack_ns,0.827345
channel_group,synth_cells,17546
channel_group,timed_endpoints,21403
channel_group,wire_length_um,715777
