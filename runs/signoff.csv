name,figure,value
mee,bench_cycles_per_line,4.39
mee,bench_cycles_per_line_with_opens,4.291
mee,bench_read_beat_to_plaintext_cycles,6
mee,bench_request_to_keystream_cycles,28
mee,cell_area_um2,5324.19
mee,core_area_um2,113768
mee,die_area_um2,115365
mee,excepted_endpoints,3434
mee,exceptions,10
mee,hold_slack_ns,0.012663
mee,max_delays_ns,4
mee,period_ns,1
mee,power_mw,185.912
mee,setup_slack_ns,0.066687
mee,synth_cells,21607
mee,timed_endpoints,31888
mee,wire_length_um,757583
mee_slice,bench_cycles_per_line,4.39
mee_slice,bench_cycles_per_line_with_opens,4.291
mee_slice,bench_read_beat_to_plaintext_cycles,6
mee_slice,bench_request_to_keystream_cycles,28
mee_slice,cell_area_um2,8025.21
mee_slice,core_area_um2,15092
mee_slice,die_area_um2,15627.4
mee_slice,excepted_endpoints,0
mee_slice,exceptions,4
mee_slice,hold_slack_ns,0.009205
mee_slice,period_ns,1
mee_slice,power_mw,39.2976
mee_slice,setup_slack_ns,0.02118
mee_slice,synth_cells,39946
mee_slice,timed_endpoints,45584
mee_slice,wire_length_um,314465
