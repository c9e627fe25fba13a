name,figure,value
ssb_slice,bench_frame_cycles,2949
ssb_slice,bench_frames_from_ns,82057
ssb_slice,bench_frames_to_ns,104429
ssb_slice,bench_stall_pct,13.19
ssb_slice,cell_area_um2,5715.19
ssb_slice,core_area_um2,29117.7
ssb_slice,die_area_um2,30045.6
ssb_slice,excepted_endpoints,0
ssb_slice,exceptions,2
ssb_slice,hold_slack_ns,0.009666
ssb_slice,period_ns,0.943
ssb_slice,power_mw,82.4218
ssb_slice,setup_slack_ns,0.028592
ssb_slice,synth_cells,28209
ssb_slice,timed_endpoints,37550
ssb_slice,wire_length_um,345222
ssb_top,bench_frame_cycles,2949
ssb_top,bench_frames_from_ns,82057
ssb_top,bench_frames_to_ns,104429
ssb_top,bench_stall_pct,13.19
ssb_top,cell_area_um2,2508.11
ssb_top,core_area_um2,262769
ssb_top,die_area_um2,284653
ssb_top,excepted_endpoints,308
ssb_top,exceptions,10
ssb_top,hold_slack_ns,0.004193
ssb_top,max_delays_ns,0.943
ssb_top,period_ns,0.943
ssb_top,power_mw,236.38
ssb_top,setup_slack_ns,0.125016
ssb_top,synth_cells,6781
ssb_top,timed_endpoints,16962
ssb_top,wire_length_um,89806.3
