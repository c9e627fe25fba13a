name,figure,value
ssb_slice,bench_frame_cycles,2949
ssb_slice,bench_frames_from_ns,82057
ssb_slice,bench_frames_to_ns,104429
ssb_slice,bench_stall_pct,13.19
ssb_slice,cell_area_um2,5714.6
ssb_slice,core_area_um2,29117.7
ssb_slice,die_area_um2,30045.6
ssb_slice,excepted_endpoints,0
ssb_slice,exceptions,2
ssb_slice,hold_slack_ns,0.010014
ssb_slice,period_ns,0.943
ssb_slice,power_mw,82.393
ssb_slice,setup_slack_ns,0.038035
ssb_slice,synth_cells,28209
ssb_slice,timed_endpoints,37550
ssb_slice,wire_length_um,338947
ssb_slice_eco,bench_frame_cycles,2664
ssb_slice_eco,bench_frames_from_ns,82057
ssb_slice_eco,bench_frames_to_ns,102298
ssb_slice_eco,bench_stall_pct,3.9
ssb_slice_eco,cell_area_um2,5732.36
ssb_slice_eco,core_area_um2,29117.7
ssb_slice_eco,die_area_um2,30045.6
ssb_slice_eco,excepted_endpoints,0
ssb_slice_eco,exceptions,2
ssb_slice_eco,hold_slack_ns,0.010014
ssb_slice_eco,period_ns,0.943
ssb_slice_eco,power_mw,82.4586
ssb_slice_eco,setup_slack_ns,0.019946
ssb_slice_eco,synth_cells,28152
ssb_slice_eco,timed_endpoints,37606
ssb_slice_eco,wire_length_um,339980
ssb_slice_eco1,bench_frame_cycles,2664
ssb_slice_eco1,bench_frames_from_ns,82057
ssb_slice_eco1,bench_frames_to_ns,102298
ssb_slice_eco1,bench_stall_pct,3.9
ssb_slice_eco1,cell_area_um2,5720.87
ssb_slice_eco1,core_area_um2,29117.7
ssb_slice_eco1,die_area_um2,30045.6
ssb_slice_eco1,excepted_endpoints,0
ssb_slice_eco1,exceptions,2
ssb_slice_eco1,hold_slack_ns,0.010014
ssb_slice_eco1,period_ns,0.943
ssb_slice_eco1,power_mw,82.4402
ssb_slice_eco1,setup_slack_ns,0.019403
ssb_slice_eco1,synth_cells,28113
ssb_slice_eco1,timed_endpoints,37574
ssb_slice_eco1,wire_length_um,339359
ssb_slice_fast,bench_frame_cycles,2946
ssb_slice_fast,bench_frames_from_ns,82057
ssb_slice_fast,bench_frames_to_ns,102679
ssb_slice_fast,bench_stall_pct,13.1
ssb_slice_fast,cell_area_um2,5716.89
ssb_slice_fast,core_area_um2,29117.7
ssb_slice_fast,die_area_um2,30045.6
ssb_slice_fast,excepted_endpoints,0
ssb_slice_fast,exceptions,2
ssb_slice_fast,hold_slack_ns,0.009344
ssb_slice_fast,period_ns,0.869
ssb_slice_fast,power_mw,87.7679
ssb_slice_fast,setup_slack_ns,0.024254
ssb_slice_fast,synth_cells,27881
ssb_slice_fast,timed_endpoints,37550
ssb_slice_fast,wire_length_um,338521
ssb_slice_fast_eco,bench_frame_cycles,2666
ssb_slice_fast_eco,bench_frames_from_ns,82057
ssb_slice_fast_eco,bench_frames_to_ns,100715
ssb_slice_fast_eco,bench_stall_pct,3.98
ssb_slice_fast_eco,cell_area_um2,5735.03
ssb_slice_fast_eco,core_area_um2,29117.7
ssb_slice_fast_eco,die_area_um2,30045.6
ssb_slice_fast_eco,excepted_endpoints,0
ssb_slice_fast_eco,exceptions,2
ssb_slice_fast_eco,hold_slack_ns,0.009344
ssb_slice_fast_eco,period_ns,0.869
ssb_slice_fast_eco,power_mw,87.8358
ssb_slice_fast_eco,setup_slack_ns,0.015863
ssb_slice_fast_eco,synth_cells,28291
ssb_slice_fast_eco,timed_endpoints,37606
ssb_slice_fast_eco,wire_length_um,341090
ssb_slice_fast_eco1,bench_frame_cycles,2666
ssb_slice_fast_eco1,bench_frames_from_ns,82057
ssb_slice_fast_eco1,bench_frames_to_ns,100715
ssb_slice_fast_eco1,bench_stall_pct,3.98
ssb_slice_fast_eco1,cell_area_um2,5723.58
ssb_slice_fast_eco1,core_area_um2,29117.7
ssb_slice_fast_eco1,die_area_um2,30045.6
ssb_slice_fast_eco1,excepted_endpoints,0
ssb_slice_fast_eco1,exceptions,2
ssb_slice_fast_eco1,hold_slack_ns,0.009344
ssb_slice_fast_eco1,period_ns,0.869
ssb_slice_fast_eco1,power_mw,87.8166
ssb_slice_fast_eco1,setup_slack_ns,0.024254
ssb_slice_fast_eco1,synth_cells,27869
ssb_slice_fast_eco1,timed_endpoints,37574
ssb_slice_fast_eco1,wire_length_um,340429
ssb_slice_spare,bench_frame_cycles,2949
ssb_slice_spare,bench_frames_from_ns,82057
ssb_slice_spare,bench_frames_to_ns,104429
ssb_slice_spare,bench_stall_pct,13.19
ssb_slice_spare,cell_area_um2,5865.93
ssb_slice_spare,core_area_um2,29117.7
ssb_slice_spare,die_area_um2,30045.6
ssb_slice_spare,excepted_endpoints,0
ssb_slice_spare,exceptions,2
ssb_slice_spare,hold_slack_ns,0.00511
ssb_slice_spare,period_ns,0.943
ssb_slice_spare,power_mw,82.5975
ssb_slice_spare,setup_slack_ns,0.024757
ssb_slice_spare,synth_cells,28209
ssb_slice_spare,timed_endpoints,37630
ssb_slice_spare,wire_length_um,347400
ssb_slice_spare_eco2,bench_frame_cycles,2949
ssb_slice_spare_eco2,bench_frames_from_ns,82057
ssb_slice_spare_eco2,bench_frames_to_ns,104429
ssb_slice_spare_eco2,bench_stall_pct,13.19
ssb_slice_spare_eco2,cell_area_um2,5865.93
ssb_slice_spare_eco2,core_area_um2,29117.7
ssb_slice_spare_eco2,die_area_um2,30045.6
ssb_slice_spare_eco2,excepted_endpoints,0
ssb_slice_spare_eco2,exceptions,2
ssb_slice_spare_eco2,hold_slack_ns,0.005158
ssb_slice_spare_eco2,period_ns,0.943
ssb_slice_spare_eco2,power_mw,82.607
ssb_slice_spare_eco2,setup_slack_ns,0.017486
ssb_slice_spare_eco2,synth_cells,28167
ssb_slice_spare_eco2,timed_endpoints,37646
ssb_slice_spare_eco2,wire_length_um,348555
ssb_top,bench_frame_cycles,2949
ssb_top,bench_frames_from_ns,82057
ssb_top,bench_frames_to_ns,104429
ssb_top,bench_stall_pct,13.19
ssb_top,cell_area_um2,2137.25
ssb_top,core_area_um2,262769
ssb_top,die_area_um2,284653
ssb_top,excepted_endpoints,308
ssb_top,exceptions,10
ssb_top,hold_slack_ns,0.009125
ssb_top,max_delays_ns,0.943
ssb_top,period_ns,0.943
ssb_top,power_mw,236.351
ssb_top,setup_slack_ns,0.107187
ssb_top,synth_cells,6781
ssb_top,timed_endpoints,16962
ssb_top,wire_length_um,93246.8
ssb_top_eco,bench_frame_cycles,2664
ssb_top_eco,bench_frames_from_ns,82057
ssb_top_eco,bench_frames_to_ns,102298
ssb_top_eco,bench_stall_pct,3.9
ssb_top_eco,cell_area_um2,2137.25
ssb_top_eco,core_area_um2,262769
ssb_top_eco,die_area_um2,284653
ssb_top_eco,excepted_endpoints,308
ssb_top_eco,exceptions,10
ssb_top_eco,hold_slack_ns,0.009125
ssb_top_eco,max_delays_ns,0.943
ssb_top_eco,period_ns,0.943
ssb_top_eco,power_mw,236.357
ssb_top_eco,setup_slack_ns,0.107187
ssb_top_eco,synth_cells,6781
ssb_top_eco,timed_endpoints,16962
ssb_top_eco,wire_length_um,93246.8
ssb_top_fast,bench_frame_cycles,2946
ssb_top_fast,bench_frames_from_ns,82057
ssb_top_fast,bench_frames_to_ns,102679
ssb_top_fast,bench_stall_pct,13.1
ssb_top_fast,cell_area_um2,2137.66
ssb_top_fast,core_area_um2,262769
ssb_top_fast,die_area_um2,284653
ssb_top_fast,excepted_endpoints,308
ssb_top_fast,exceptions,10
ssb_top_fast,hold_slack_ns,0.006491
ssb_top_fast,max_delays_ns,0.869
ssb_top_fast,period_ns,0.869
ssb_top_fast,power_mw,243.733
ssb_top_fast,setup_slack_ns,0.041721
ssb_top_fast,synth_cells,6792
ssb_top_fast,timed_endpoints,16962
ssb_top_fast,wire_length_um,91642.8
ssb_top_fast_eco,bench_frame_cycles,2666
ssb_top_fast_eco,bench_frames_from_ns,82057
ssb_top_fast_eco,bench_frames_to_ns,100715
ssb_top_fast_eco,bench_stall_pct,3.98
ssb_top_fast_eco,cell_area_um2,2137.66
ssb_top_fast_eco,core_area_um2,262769
ssb_top_fast_eco,die_area_um2,284653
ssb_top_fast_eco,excepted_endpoints,308
ssb_top_fast_eco,exceptions,10
ssb_top_fast_eco,hold_slack_ns,0.006491
ssb_top_fast_eco,max_delays_ns,0.869
ssb_top_fast_eco,period_ns,0.869
ssb_top_fast_eco,power_mw,244.538
ssb_top_fast_eco,setup_slack_ns,0.041721
ssb_top_fast_eco,synth_cells,6792
ssb_top_fast_eco,timed_endpoints,16962
ssb_top_fast_eco,wire_length_um,91642.8
ssb_top_spare,bench_frame_cycles,2949
ssb_top_spare,bench_frames_from_ns,82057
ssb_top_spare,bench_frames_to_ns,104429
ssb_top_spare,bench_stall_pct,13.19
ssb_top_spare,cell_area_um2,2174.17
ssb_top_spare,core_area_um2,262769
ssb_top_spare,die_area_um2,284653
ssb_top_spare,excepted_endpoints,308
ssb_top_spare,exceptions,10
ssb_top_spare,hold_slack_ns,0.011058
ssb_top_spare,max_delays_ns,0.943
ssb_top_spare,period_ns,0.943
ssb_top_spare,power_mw,237.29
ssb_top_spare,setup_slack_ns,0.078275
ssb_top_spare,synth_cells,6801
ssb_top_spare,timed_endpoints,16980
ssb_top_spare,wire_length_um,92415.3
ssb_top_spare_eco2,bench_frame_cycles,2949
ssb_top_spare_eco2,bench_frames_from_ns,82057
ssb_top_spare_eco2,bench_frames_to_ns,104429
ssb_top_spare_eco2,bench_stall_pct,13.19
ssb_top_spare_eco2,cell_area_um2,2174.17
ssb_top_spare_eco2,core_area_um2,262769
ssb_top_spare_eco2,die_area_um2,284653
ssb_top_spare_eco2,excepted_endpoints,308
ssb_top_spare_eco2,exceptions,10
ssb_top_spare_eco2,hold_slack_ns,0.011058
ssb_top_spare_eco2,max_delays_ns,0.943
ssb_top_spare_eco2,period_ns,0.943
ssb_top_spare_eco2,power_mw,237.29
ssb_top_spare_eco2,setup_slack_ns,0.078275
ssb_top_spare_eco2,synth_cells,6801
ssb_top_spare_eco2,timed_endpoints,16980
ssb_top_spare_eco2,wire_length_um,92415.3
