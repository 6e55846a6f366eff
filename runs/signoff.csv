name,figure,value
wpe,bench_block_cycles,160
wpe,bench_block_cycles_spec,160
wpe,bench_frame_cycles,37195
wpe,bench_lanes,8
wpe,bench_output_beats_matched,9
wpe,bench_strip_cycles,5159
wpe,block_interval_excess,0
wpe,cell_area_um2,17855.7
wpe,core_area_um2,49321.9
wpe,die_area_um2,51299.2
wpe,excepted_endpoints,7196
wpe,exceptions,11
wpe,hold_slack_ns,0.004041
wpe,max_delays_ns,10.69
wpe,period_ns,0.69
wpe,power_mw,128.29
wpe,setup_slack_ns,0.031828
wpe,synth_cells,90701
wpe,timed_endpoints,98094
wpe,wire_length_um,1.01954e+06
