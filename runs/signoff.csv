name,figure,value
finch_dec,bench_px_per_kcycle,2000
finch_dec,cell_area_um2,11986.7
finch_dec,core_area_um2,68105.5
finch_dec,die_area_um2,70524.6
finch_dec,excepted_endpoints,1216
finch_dec,exceptions,42
finch_dec,hold_slack_ns,0.00137
finch_dec,max_delays_ns,1
finch_dec,period_ns,1
finch_dec,power_mw,107.632
finch_dec,setup_slack_ns,0.008397
finch_dec,synth_cells,71035
finch_dec,timed_endpoints,113499
finch_dec,wire_length_um,654451
