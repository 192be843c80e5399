name,figure,value
trb_slice,bench_bist_cycles,20496
trb_slice,bench_bist_window_end_ns,185373
trb_slice,bench_bist_window_start_ns,7151.6
trb_slice,bench_cycles,4018
trb_slice,bench_power_window_end_ns,34898.4
trb_slice,bench_power_window_start_ns,1805.4
trb_slice,cell_area_um2,413603
trb_slice,core_area_um2,1.55535e+06
trb_slice,die_area_um2,1.57684e+06
trb_slice,excepted_endpoints,0
trb_slice,exceptions,4
trb_slice,hold_slack_ns,0.018997
trb_slice,period_ns,8.695
trb_slice,power_mw,21.1175
trb_slice,setup_slack_ns,0.607736
trb_slice,synth_cells,13238
trb_slice,timed_endpoints,24432
trb_slice,wire_length_um,1.67119e+06
trb_slice_eco,bench_bist_cycles,20496
trb_slice_eco,bench_bist_window_end_ns,185373
trb_slice_eco,bench_bist_window_start_ns,7151.6
trb_slice_eco,bench_cycles,4018
trb_slice_eco,bench_power_window_end_ns,34898.4
trb_slice_eco,bench_power_window_start_ns,1805.4
trb_slice_eco,cell_area_um2,413603
trb_slice_eco,core_area_um2,1.55535e+06
trb_slice_eco,die_area_um2,1.57684e+06
trb_slice_eco,excepted_endpoints,0
trb_slice_eco,exceptions,4
trb_slice_eco,hold_slack_ns,0.018996
trb_slice_eco,period_ns,8.695
trb_slice_eco,power_mw,21.1195
trb_slice_eco,setup_slack_ns,0.607115
trb_slice_eco,synth_cells,13238
trb_slice_eco,timed_endpoints,24432
trb_slice_eco,wire_length_um,1.67168e+06
trb_slice_rehearsal,bench_bist_cycles,20496
trb_slice_rehearsal,bench_bist_window_end_ns,185373
trb_slice_rehearsal,bench_bist_window_start_ns,7151.6
trb_slice_rehearsal,bench_cycles,4018
trb_slice_rehearsal,bench_power_window_end_ns,34898.4
trb_slice_rehearsal,bench_power_window_start_ns,1805.4
trb_slice_rehearsal,cell_area_um2,413603
trb_slice_rehearsal,core_area_um2,1.55535e+06
trb_slice_rehearsal,die_area_um2,1.57684e+06
trb_slice_rehearsal,excepted_endpoints,0
trb_slice_rehearsal,exceptions,4
trb_slice_rehearsal,hold_slack_ns,0.019262
trb_slice_rehearsal,period_ns,8.695
trb_slice_rehearsal,power_mw,21.1198
trb_slice_rehearsal,setup_slack_ns,0.607115
trb_slice_rehearsal,synth_cells,13766
trb_slice_rehearsal,timed_endpoints,24435
trb_slice_rehearsal,wire_length_um,1.67253e+06
trb_top,bench_accept_to_first_beat_worst_cycles,154.1
trb_top,bench_bist_window_end_ns,224006
trb_top,bench_bist_window_start_ns,45167.2
trb_top,bench_cycles,4560
trb_top,bench_power_window_end_ns,36706.9
trb_top,bench_power_window_start_ns,2930.2
trb_top,bench_readout_beats_per_cycle,1
trb_top,cell_area_um2,362933
trb_top,core_area_um2,8.19818e+06
trb_top,die_area_um2,8.19818e+06
trb_top,excepted_endpoints,630
trb_top,exceptions,14
trb_top,hold_slack_ns,0.04188
trb_top,max_delays_ns,8.695
trb_top,period_ns,8.695
trb_top,power_mw,110.483
trb_top,setup_slack_ns,0.407281
trb_top,synth_cells,11649
trb_top,timed_endpoints,22950
trb_top,wire_length_um,1.74998e+06
trb_top_eco,bench_accept_to_first_beat_worst_cycles,154.1
trb_top_eco,bench_bist_window_end_ns,224006
trb_top_eco,bench_bist_window_start_ns,45167.2
trb_top_eco,bench_cycles,4560
trb_top_eco,bench_power_window_end_ns,36706.9
trb_top_eco,bench_power_window_start_ns,2930.2
trb_top_eco,bench_readout_beats_per_cycle,1
trb_top_eco,cell_area_um2,362933
trb_top_eco,core_area_um2,8.19818e+06
trb_top_eco,die_area_um2,8.19818e+06
trb_top_eco,excepted_endpoints,630
trb_top_eco,exceptions,14
trb_top_eco,hold_slack_ns,0.041033
trb_top_eco,max_delays_ns,8.695
trb_top_eco,period_ns,8.695
trb_top_eco,power_mw,110.505
trb_top_eco,setup_slack_ns,0.401638
trb_top_eco,synth_cells,11649
trb_top_eco,timed_endpoints,22950
trb_top_eco,wire_length_um,1.74998e+06
trb_top_rehearsal,bench_accept_to_first_beat_worst_cycles,154.1
trb_top_rehearsal,bench_bist_window_end_ns,224006
trb_top_rehearsal,bench_bist_window_start_ns,45167.2
trb_top_rehearsal,bench_cycles,4560
trb_top_rehearsal,bench_power_window_end_ns,36706.9
trb_top_rehearsal,bench_power_window_start_ns,2930.2
trb_top_rehearsal,bench_readout_beats_per_cycle,1
trb_top_rehearsal,cell_area_um2,362933
trb_top_rehearsal,core_area_um2,8.19818e+06
trb_top_rehearsal,die_area_um2,8.19818e+06
trb_top_rehearsal,excepted_endpoints,630
trb_top_rehearsal,exceptions,14
trb_top_rehearsal,hold_slack_ns,0.04162
trb_top_rehearsal,max_delays_ns,8.695
trb_top_rehearsal,period_ns,8.695
trb_top_rehearsal,power_mw,110.496
trb_top_rehearsal,setup_slack_ns,0.402595
trb_top_rehearsal,synth_cells,11656
trb_top_rehearsal,timed_endpoints,22953
trb_top_rehearsal,wire_length_um,1.75066e+06
