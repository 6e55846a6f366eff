name,figure,value
wpe,bench_block_cycles,160
wpe,bench_block_cycles_spec,160
wpe,bench_frame_cycles,37195
wpe,bench_lanes,8
wpe,bench_strip_cycles,5159
wpe,block_interval_excess,0
