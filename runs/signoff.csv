name,figure,value
mfsr_part,bench_cycles_per_block,156.5
mfsr_part,cell_area_um2,9496.57
mfsr_part,core_area_um2,32717.5
mfsr_part,die_area_um2,34333
mfsr_part,excepted_endpoints,0
mfsr_part,exceptions,4
mfsr_part,hold_slack_ns,0.003894
mfsr_part,period_ns,1
mfsr_part,power_mw,106.268
mfsr_part,setup_slack_ns,0.005963
mfsr_part,synth_cells,64869
mfsr_part,timed_endpoints,37318
mfsr_part,wire_length_um,684417
