name,figure,value
ec_band,bench_bins,64
ec_band,bench_frame_cycles,70
ec_band,cell_area_um2,230815
ec_band,core_area_um2,798028
ec_band,die_area_um2,809070
ec_band,excepted_endpoints,208
ec_band,exceptions,8
ec_band,hold_slack_ns,0.094547
ec_band,max_delays_ns,7
ec_band,period_ns,7.142
ec_band,power_mw,36.9508
ec_band,setup_slack_ns,0.375201
ec_band,synth_cells,16742
ec_band,timed_endpoints,7575
ec_band,wire_length_um,726073
