name,figure,value
mee,bench_cycles_per_line,4.39
mee,bench_cycles_per_line_with_opens,4.291
mee,bench_read_beat_to_plaintext_cycles,6
mee,bench_request_to_keystream_cycles,28
mee,cell_area_um2,5651.91
mee,core_area_um2,113768
mee,die_area_um2,115365
mee,excepted_endpoints,3434
mee,exceptions,10
mee,hold_slack_ns,0.015833
mee,max_delays_ns,4
mee,period_ns,1
mee,power_mw,157.722
mee,setup_slack_ns,0.045345
mee,synth_cells,21557
mee,timed_endpoints,32002
mee,wire_length_um,766398
mee_eco,bench_cycles_per_line,4.39
mee_eco,bench_cycles_per_line_with_opens,4.291
mee_eco,bench_read_beat_to_plaintext_cycles,6
mee_eco,bench_request_to_keystream_cycles,28
mee_eco,cell_area_um2,5651.91
mee_eco,core_area_um2,113768
mee_eco,die_area_um2,115365
mee_eco,eco_cells_added_or_moved,0
mee_eco,excepted_endpoints,3434
mee_eco,exceptions,10
mee_eco,hold_slack_ns,0.015833
mee_eco,max_delays_ns,4
mee_eco,period_ns,1
mee_eco,power_mw,157.74
mee_eco,setup_slack_ns,0.03226
mee_eco,synth_cells,21752
mee_eco,timed_endpoints,32010
mee_eco,wire_length_um,775976
mee_eco_all_layer,bench_cycles_per_line,4.39
mee_eco_all_layer,bench_cycles_per_line_with_opens,4.291
mee_eco_all_layer,bench_read_beat_to_plaintext_cycles,6
mee_eco_all_layer,bench_request_to_keystream_cycles,28
mee_eco_all_layer,cell_area_um2,5679.1
mee_eco_all_layer,core_area_um2,113768
mee_eco_all_layer,die_area_um2,115365
mee_eco_all_layer,eco_cells_added_or_moved,270
mee_eco_all_layer,excepted_endpoints,3434
mee_eco_all_layer,exceptions,10
mee_eco_all_layer,hold_slack_ns,0.015833
mee_eco_all_layer,max_delays_ns,4
mee_eco_all_layer,period_ns,1
mee_eco_all_layer,power_mw,157.749
mee_eco_all_layer,setup_slack_ns,0.023117
mee_eco_all_layer,synth_cells,21752
mee_eco_all_layer,timed_endpoints,32018
mee_eco_all_layer,wire_length_um,776763
mee_slice,bench_ks_ready_cycles,25
mee_slice,bench_pad_result_cycles,29
mee_slice,bench_slice_cycles_per_line,16.67
mee_slice,cell_area_um2,8236.77
mee_slice,core_area_um2,15092
mee_slice,die_area_um2,15627.4
mee_slice,excepted_endpoints,0
mee_slice,exceptions,4
mee_slice,hold_slack_ns,0.008886
mee_slice,period_ns,1
mee_slice,power_mw,33.9626
mee_slice,setup_slack_ns,0.029319
mee_slice,synth_cells,40229
mee_slice,timed_endpoints,45680
mee_slice,wire_length_um,315798
