name,figure,value
mee,bench_cycles_per_line,4.39
mee,bench_cycles_per_line_with_opens,4.291
mee,bench_read_beat_to_plaintext_cycles,6
mee,bench_request_to_keystream_cycles,28
mee,cell_area_um2,5655.77
mee,core_area_um2,113768
mee,die_area_um2,115365
mee,excepted_endpoints,3434
mee,exceptions,10
mee,hold_slack_ns,0.01511
mee,max_delays_ns,4
mee,period_ns,1
mee,power_mw,157.696
mee,setup_slack_ns,0.040645
mee,synth_cells,21732
mee,timed_endpoints,32008
mee,wire_length_um,770638
mee_eco,bench_cycles_per_line,4.39
mee_eco,bench_cycles_per_line_with_opens,4.291
mee_eco,bench_read_beat_to_plaintext_cycles,6
mee_eco,bench_request_to_keystream_cycles,28
mee_eco,cell_area_um2,5655.77
mee_eco,core_area_um2,113768
mee_eco,die_area_um2,115365
mee_eco,eco_cells_added_or_moved,0
mee_eco,excepted_endpoints,3434
mee_eco,exceptions,10
mee_eco,hold_slack_ns,0.01511
mee_eco,max_delays_ns,4
mee_eco,period_ns,1
mee_eco,power_mw,157.715
mee_eco,setup_slack_ns,0.019716
mee_eco,synth_cells,21860
mee_eco,timed_endpoints,32016
mee_eco,wire_length_um,781094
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
