name,figure,value
output_channel,bench_latency_over_line_cycles,26
output_channel,bench_latency_spread_cycles,0
output_channel,bench_mbist_cycles,2597
output_channel,bench_pixels_per_cycle,1
output_channel,cell_area_um2,3346.52
output_channel,core_area_um2,17346.5
output_channel,die_area_um2,17920.1
output_channel,excepted_endpoints,32
output_channel,exceptions,16
output_channel,hold_slack_ns,0.003208
output_channel,max_delays_ns,10
output_channel,period_ns,0.8417
output_channel,power_mw,28.498
output_channel,setup_slack_ns,0.06323
output_channel,synth_cells,22043
output_channel,timed_endpoints,32932
output_channel,wire_length_um,133048
splitter_core,bench_latency_over_line_cycles,26
splitter_core,bench_latency_spread_cycles,0
splitter_core,bench_mbist_cycles,2597
splitter_core,bench_pixels_per_cycle,1
splitter_core,cell_area_um2,2168.19
splitter_core,core_area_um2,188888
splitter_core,die_area_um2,190844
splitter_core,excepted_endpoints,398
splitter_core,exceptions,29
splitter_core,hold_slack_ns,0.010144
splitter_core,latency_spread_between_runs,0
splitter_core,max_delays_ns,11.8417
splitter_core,multicycles,3
splitter_core,period_ns,0.8417
splitter_core,power_mw,244.273
splitter_core,setup_slack_ns,0.015109
splitter_core,synth_cells,9476
splitter_core,timed_endpoints,22332
splitter_core,wire_length_um,351407
