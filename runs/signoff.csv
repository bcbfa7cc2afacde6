name,figure,value
mfsr_part,bench_cycles_per_block,156.9
mfsr_part,cell_area_um2,9970.29
mfsr_part,core_area_um2,32717.5
mfsr_part,die_area_um2,34333
mfsr_part,excepted_endpoints,0
mfsr_part,exceptions,4
mfsr_part,hold_slack_ns,0.006784
mfsr_part,period_ns,1
mfsr_part,power_mw,108.806
mfsr_part,setup_slack_ns,0.010128
mfsr_part,synth_cells,65500
mfsr_part,timed_endpoints,37050
mfsr_part,wire_length_um,737504
mfsr_top,bench_cycles_per_block,156.9
mfsr_top,cell_area_um2,3078.58
mfsr_top,core_area_um2,301482
mfsr_top,die_area_um2,306878
mfsr_top,excepted_endpoints,2308
mfsr_top,exceptions,18
mfsr_top,hold_slack_ns,0.01012
mfsr_top,max_delays_ns,10
mfsr_top,period_ns,1
mfsr_top,power_mw,879.298
mfsr_top,setup_slack_ns,0.030109
mfsr_top,synth_cells,15280
mfsr_top,timed_endpoints,17216
mfsr_top,wire_length_um,400002
