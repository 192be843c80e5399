name,figure,value
trb_slice,bench_accept_to_first_beat_worst_cycles,154.1
trb_slice,bench_cycles,4560
trb_slice,bench_power_window_end_ns,36706.9
trb_slice,bench_power_window_start_ns,2930.2
trb_slice,bench_readout_beats_per_cycle,1
trb_slice,cell_area_um2,461787
trb_slice,core_area_um2,1.55535e+06
trb_slice,die_area_um2,1.57684e+06
trb_slice,excepted_endpoints,0
trb_slice,exceptions,4
trb_slice,hold_slack_ns,0.014758
trb_slice,period_ns,8.695
trb_slice,power_mw,21.3058
trb_slice,setup_slack_ns,-0.974599
trb_slice,synth_cells,13500
trb_slice,timed_endpoints,23022
trb_slice,wire_length_um,1.78999e+06
