name,figure,value
ec_band,bench_bins,64
ec_band,bench_frame_cycles,70
ec_band,cell_area_um2,230376
ec_band,core_area_um2,810993
ec_band,die_area_um2,820849
ec_band,excepted_endpoints,210
ec_band,exceptions,8
ec_band,hold_slack_ns,0.091978
ec_band,max_delays_ns,7
ec_band,period_ns,7.142
ec_band,power_mw,37.4935
ec_band,setup_slack_ns,0.439324
ec_band,synth_cells,16641
ec_band,timed_endpoints,7915
ec_band,wire_length_um,775944
ec_band_160,bench_bins,64
ec_band_160,bench_frame_cycles,70
ec_band_160,cell_area_um2,236796
ec_band_160,core_area_um2,810993
ec_band_160,die_area_um2,820849
ec_band_160,excepted_endpoints,210
ec_band_160,exceptions,8
ec_band_160,hold_slack_ns,0.059623
ec_band_160,max_delays_ns,13.25
ec_band_160,period_ns,6.25
ec_band_160,power_mw,43.69
ec_band_160,setup_slack_ns,0.242007
ec_band_160,synth_cells,17250
ec_band_160,timed_endpoints,7915
ec_band_160,wire_length_um,872778
ec_band_lp,bench_bins,64
ec_band_lp,bench_clear_flight_cycles_most,353
ec_band_lp,bench_clear_idle_cycles,272
ec_band_lp,bench_frame_cycles,70
ec_band_lp,cell_area_um2,230403
ec_band_lp,core_area_um2,810993
ec_band_lp,die_area_um2,820849
ec_band_lp,excepted_endpoints,210
ec_band_lp,exceptions,8
ec_band_lp,hold_slack_ns,0.091969
ec_band_lp,max_delays_ns,7
ec_band_lp,period_ns,7.142
ec_band_lp,power_mw,37.0749
ec_band_lp,setup_slack_ns,0.4372
ec_band_lp,synth_cells,16538
ec_band_lp,timed_endpoints,7915
ec_band_lp,wire_length_um,775895
ec_band_sp,bench_bins,64
ec_band_sp,bench_clear_flight_cycles_most,353
ec_band_sp,bench_clear_idle_cycles,272
ec_band_sp,bench_frame_cycles,70
ec_band_sp,cell_area_um2,254970
ec_band_sp,core_area_um2,718083
ec_band_sp,die_area_um2,727420
ec_band_sp,excepted_endpoints,202
ec_band_sp,exceptions,8
ec_band_sp,hold_slack_ns,0.14386
ec_band_sp,max_delays_ns,7
ec_band_sp,period_ns,7.142
ec_band_sp,power_mw,30.8806
ec_band_sp,setup_slack_ns,0.078368
ec_band_sp,synth_cells,17205
ec_band_sp,timed_endpoints,9534
ec_band_sp,wire_length_um,909237
ec_band_sp_lp,bench_bins,64
ec_band_sp_lp,bench_clear_flight_cycles_most,353
ec_band_sp_lp,bench_clear_idle_cycles,272
ec_band_sp_lp,bench_frame_cycles,70
ec_band_sp_lp,cell_area_um2,254588
ec_band_sp_lp,core_area_um2,718083
ec_band_sp_lp,die_area_um2,727420
ec_band_sp_lp,excepted_endpoints,202
ec_band_sp_lp,exceptions,8
ec_band_sp_lp,hold_slack_ns,0.128956
ec_band_sp_lp,max_delays_ns,7
ec_band_sp_lp,period_ns,7.142
ec_band_sp_lp,power_mw,30.3309
ec_band_sp_lp,setup_slack_ns,0.204722
ec_band_sp_lp,synth_cells,17205
ec_band_sp_lp,timed_endpoints,9534
ec_band_sp_lp,wire_length_um,882812
ec_band_tall,bench_bins,64
ec_band_tall,bench_frame_cycles,70
ec_band_tall,cell_area_um2,236988
ec_band_tall,core_area_um2,839764
ec_band_tall,die_area_um2,848143
ec_band_tall,excepted_endpoints,264
ec_band_tall,exceptions,8
ec_band_tall,hold_slack_ns,0.070951
ec_band_tall,max_delays_ns,7
ec_band_tall,period_ns,7.142
ec_band_tall,power_mw,38.872
ec_band_tall,setup_slack_ns,0.331945
ec_band_tall,synth_cells,16641
ec_band_tall,timed_endpoints,8104
ec_band_tall,wire_length_um,927435
lucerne_ec,bench_bins,64
lucerne_ec,bench_frame_cycles,70
lucerne_ec,cell_area_um2,182383
lucerne_ec,core_area_um2,4.31301e+06
lucerne_ec,die_area_um2,4.31301e+06
lucerne_ec,excepted_endpoints,1216
lucerne_ec,exceptions,15
lucerne_ec,frame_overhead_cycles,6
lucerne_ec,hold_slack_ns,0.068918
lucerne_ec,max_delays_ns,7
lucerne_ec,period_ns,7.142
lucerne_ec,power_mw,156.846
lucerne_ec,setup_slack_ns,0.438727
lucerne_ec,synth_cells,4359
lucerne_ec,timed_endpoints,16634
lucerne_ec,wire_length_um,1.15325e+06
lucerne_ec_160,bench_bins,64
lucerne_ec_160,bench_frame_cycles,70
lucerne_ec_160,cell_area_um2,180085
lucerne_ec_160,core_area_um2,4.31301e+06
lucerne_ec_160,die_area_um2,4.31301e+06
lucerne_ec_160,excepted_endpoints,1216
lucerne_ec_160,exceptions,15
lucerne_ec_160,frame_overhead_cycles,6
lucerne_ec_160,hold_slack_ns,0.055704
lucerne_ec_160,max_delays_ns,13.25
lucerne_ec_160,period_ns,6.25
lucerne_ec_160,power_mw,182.667
lucerne_ec_160,setup_slack_ns,0.036557
lucerne_ec_160,synth_cells,4368
lucerne_ec_160,timed_endpoints,16634
lucerne_ec_160,wire_length_um,1.16148e+06
lucerne_ec_160_biststat,bench_bins,64
lucerne_ec_160_biststat,bench_frame_cycles,70
lucerne_ec_160_biststat,cell_area_um2,180094
lucerne_ec_160_biststat,core_area_um2,4.31301e+06
lucerne_ec_160_biststat,die_area_um2,4.31301e+06
lucerne_ec_160_biststat,excepted_endpoints,1240
lucerne_ec_160_biststat,exceptions,15
lucerne_ec_160_biststat,frame_overhead_cycles,6
lucerne_ec_160_biststat,hold_slack_ns,0.055704
lucerne_ec_160_biststat,max_delays_ns,13.25
lucerne_ec_160_biststat,period_ns,6.25
lucerne_ec_160_biststat,power_mw,182.667
lucerne_ec_160_biststat,setup_slack_ns,0.036557
lucerne_ec_160_biststat,synth_cells,4356
lucerne_ec_160_biststat,timed_endpoints,16634
lucerne_ec_160_biststat,wire_length_um,1.16154e+06
lucerne_ec_biststat,bench_bins,64
lucerne_ec_biststat,bench_frame_cycles,70
lucerne_ec_biststat,cell_area_um2,185002
lucerne_ec_biststat,core_area_um2,4.31301e+06
lucerne_ec_biststat,die_area_um2,4.31301e+06
lucerne_ec_biststat,excepted_endpoints,1240
lucerne_ec_biststat,exceptions,15
lucerne_ec_biststat,frame_overhead_cycles,6
lucerne_ec_biststat,hold_slack_ns,0.071649
lucerne_ec_biststat,max_delays_ns,7
lucerne_ec_biststat,period_ns,7.142
lucerne_ec_biststat,power_mw,157.034
lucerne_ec_biststat,setup_slack_ns,0.400831
lucerne_ec_biststat,synth_cells,4355
lucerne_ec_biststat,timed_endpoints,16634
lucerne_ec_biststat,wire_length_um,1.15701e+06
lucerne_ec_clear,bench_bins,64
lucerne_ec_clear,bench_clear_flight_cycles_most,353
lucerne_ec_clear,bench_clear_idle_cycles,272
lucerne_ec_clear,bench_frame_cycles,70
lucerne_ec_clear,cell_area_um2,189480
lucerne_ec_clear,core_area_um2,4.31301e+06
lucerne_ec_clear,die_area_um2,4.31301e+06
lucerne_ec_clear,excepted_endpoints,1264
lucerne_ec_clear,exceptions,15
lucerne_ec_clear,frame_overhead_cycles,6
lucerne_ec_clear,hold_slack_ns,0.056616
lucerne_ec_clear,max_delays_ns,7
lucerne_ec_clear,period_ns,7.142
lucerne_ec_clear,power_mw,157.303
lucerne_ec_clear,setup_slack_ns,0.102113
lucerne_ec_clear,synth_cells,4480
lucerne_ec_clear,timed_endpoints,16874
lucerne_ec_clear,wire_length_um,1.22625e+06
lucerne_ec_clear_biststat,bench_bins,64
lucerne_ec_clear_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_clear_biststat,bench_clear_idle_cycles,272
lucerne_ec_clear_biststat,bench_frame_cycles,70
lucerne_ec_clear_biststat,cell_area_um2,189489
lucerne_ec_clear_biststat,core_area_um2,4.31301e+06
lucerne_ec_clear_biststat,die_area_um2,4.31301e+06
lucerne_ec_clear_biststat,excepted_endpoints,1288
lucerne_ec_clear_biststat,exceptions,15
lucerne_ec_clear_biststat,frame_overhead_cycles,6
lucerne_ec_clear_biststat,hold_slack_ns,0.056616
lucerne_ec_clear_biststat,max_delays_ns,7
lucerne_ec_clear_biststat,period_ns,7.142
lucerne_ec_clear_biststat,power_mw,157.303
lucerne_ec_clear_biststat,setup_slack_ns,0.102113
lucerne_ec_clear_biststat,synth_cells,4490
lucerne_ec_clear_biststat,timed_endpoints,16874
lucerne_ec_clear_biststat,wire_length_um,1.22624e+06
lucerne_ec_lp,bench_bins,64
lucerne_ec_lp,bench_clear_flight_cycles_most,353
lucerne_ec_lp,bench_clear_idle_cycles,272
lucerne_ec_lp,bench_frame_cycles,70
lucerne_ec_lp,cell_area_um2,189480
lucerne_ec_lp,core_area_um2,4.31301e+06
lucerne_ec_lp,die_area_um2,4.31301e+06
lucerne_ec_lp,excepted_endpoints,1264
lucerne_ec_lp,exceptions,15
lucerne_ec_lp,frame_overhead_cycles,6
lucerne_ec_lp,hold_slack_ns,0.056616
lucerne_ec_lp,max_delays_ns,7
lucerne_ec_lp,period_ns,7.142
lucerne_ec_lp,power_mw,155.628
lucerne_ec_lp,setup_slack_ns,0.102113
lucerne_ec_lp,synth_cells,4480
lucerne_ec_lp,timed_endpoints,16874
lucerne_ec_lp,wire_length_um,1.22625e+06
lucerne_ec_lp_biststat,bench_bins,64
lucerne_ec_lp_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_lp_biststat,bench_clear_idle_cycles,272
lucerne_ec_lp_biststat,bench_frame_cycles,70
lucerne_ec_lp_biststat,cell_area_um2,189489
lucerne_ec_lp_biststat,core_area_um2,4.31301e+06
lucerne_ec_lp_biststat,die_area_um2,4.31301e+06
lucerne_ec_lp_biststat,excepted_endpoints,1288
lucerne_ec_lp_biststat,exceptions,15
lucerne_ec_lp_biststat,frame_overhead_cycles,6
lucerne_ec_lp_biststat,hold_slack_ns,0.056616
lucerne_ec_lp_biststat,max_delays_ns,7
lucerne_ec_lp_biststat,period_ns,7.142
lucerne_ec_lp_biststat,power_mw,155.629
lucerne_ec_lp_biststat,setup_slack_ns,0.102113
lucerne_ec_lp_biststat,synth_cells,4490
lucerne_ec_lp_biststat,timed_endpoints,16874
lucerne_ec_lp_biststat,wire_length_um,1.22624e+06
lucerne_ec_sp,bench_bins,64
lucerne_ec_sp,bench_clear_flight_cycles_most,353
lucerne_ec_sp,bench_clear_idle_cycles,272
lucerne_ec_sp,bench_frame_cycles,70
lucerne_ec_sp,cell_area_um2,191896
lucerne_ec_sp,core_area_um2,3.88723e+06
lucerne_ec_sp,die_area_um2,3.88723e+06
lucerne_ec_sp,excepted_endpoints,1264
lucerne_ec_sp,exceptions,15
lucerne_ec_sp,frame_overhead_cycles,6
lucerne_ec_sp,hold_slack_ns,0.097441
lucerne_ec_sp,max_delays_ns,7
lucerne_ec_sp,period_ns,7.142
lucerne_ec_sp,power_mw,130.771
lucerne_ec_sp,setup_slack_ns,0.057532
lucerne_ec_sp,synth_cells,4498
lucerne_ec_sp,timed_endpoints,16862
lucerne_ec_sp,wire_length_um,1.17389e+06
lucerne_ec_sp_biststat,bench_bins,64
lucerne_ec_sp_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_sp_biststat,bench_clear_idle_cycles,272
lucerne_ec_sp_biststat,bench_frame_cycles,70
lucerne_ec_sp_biststat,cell_area_um2,191911
lucerne_ec_sp_biststat,core_area_um2,3.88723e+06
lucerne_ec_sp_biststat,die_area_um2,3.88723e+06
lucerne_ec_sp_biststat,excepted_endpoints,1288
lucerne_ec_sp_biststat,exceptions,15
lucerne_ec_sp_biststat,frame_overhead_cycles,6
lucerne_ec_sp_biststat,hold_slack_ns,0.097441
lucerne_ec_sp_biststat,max_delays_ns,7
lucerne_ec_sp_biststat,period_ns,7.142
lucerne_ec_sp_biststat,power_mw,130.772
lucerne_ec_sp_biststat,setup_slack_ns,0.057557
lucerne_ec_sp_biststat,synth_cells,4491
lucerne_ec_sp_biststat,timed_endpoints,16862
lucerne_ec_sp_biststat,wire_length_um,1.17412e+06
lucerne_ec_sp_lp,bench_bins,64
lucerne_ec_sp_lp,bench_clear_flight_cycles_most,353
lucerne_ec_sp_lp,bench_clear_idle_cycles,272
lucerne_ec_sp_lp,bench_frame_cycles,70
lucerne_ec_sp_lp,cell_area_um2,184878
lucerne_ec_sp_lp,core_area_um2,3.88723e+06
lucerne_ec_sp_lp,die_area_um2,3.88723e+06
lucerne_ec_sp_lp,excepted_endpoints,1302
lucerne_ec_sp_lp,exceptions,15
lucerne_ec_sp_lp,frame_overhead_cycles,6
lucerne_ec_sp_lp,hold_slack_ns,0.072736
lucerne_ec_sp_lp,max_delays_ns,7
lucerne_ec_sp_lp,period_ns,7.142
lucerne_ec_sp_lp,power_mw,125.588
lucerne_ec_sp_lp,setup_slack_ns,0.282076
lucerne_ec_sp_lp,synth_cells,4554
lucerne_ec_sp_lp,timed_endpoints,16966
lucerne_ec_sp_lp,wire_length_um,1.19575e+06
lucerne_ec_sp_lp_biststat,bench_bins,64
lucerne_ec_sp_lp_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_sp_lp_biststat,bench_clear_idle_cycles,272
lucerne_ec_sp_lp_biststat,bench_frame_cycles,70
lucerne_ec_sp_lp_biststat,cell_area_um2,184893
lucerne_ec_sp_lp_biststat,core_area_um2,3.88723e+06
lucerne_ec_sp_lp_biststat,die_area_um2,3.88723e+06
lucerne_ec_sp_lp_biststat,excepted_endpoints,1326
lucerne_ec_sp_lp_biststat,exceptions,15
lucerne_ec_sp_lp_biststat,frame_overhead_cycles,6
lucerne_ec_sp_lp_biststat,hold_slack_ns,0.072736
lucerne_ec_sp_lp_biststat,max_delays_ns,7
lucerne_ec_sp_lp_biststat,period_ns,7.142
lucerne_ec_sp_lp_biststat,power_mw,125.588
lucerne_ec_sp_lp_biststat,setup_slack_ns,0.282076
lucerne_ec_sp_lp_biststat,synth_cells,4551
lucerne_ec_sp_lp_biststat,timed_endpoints,16966
lucerne_ec_sp_lp_biststat,wire_length_um,1.19578e+06
lucerne_ec_tall,bench_bins,64
lucerne_ec_tall,bench_clear_flight_cycles_most,353
lucerne_ec_tall,bench_clear_idle_cycles,272
lucerne_ec_tall,bench_frame_cycles,70
lucerne_ec_tall,cell_area_um2,187544
lucerne_ec_tall,core_area_um2,4.31316e+06
lucerne_ec_tall,die_area_um2,4.31316e+06
lucerne_ec_tall,excepted_endpoints,1358
lucerne_ec_tall,exceptions,15
lucerne_ec_tall,frame_overhead_cycles,6
lucerne_ec_tall,hold_slack_ns,0.07345
lucerne_ec_tall,max_delays_ns,7
lucerne_ec_tall,period_ns,7.142
lucerne_ec_tall,power_mw,162.795
lucerne_ec_tall,setup_slack_ns,0.068243
lucerne_ec_tall,synth_cells,4480
lucerne_ec_tall,timed_endpoints,17203
lucerne_ec_tall,wire_length_um,1.07583e+06
lucerne_ec_tall_biststat,bench_bins,64
lucerne_ec_tall_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_tall_biststat,bench_clear_idle_cycles,272
lucerne_ec_tall_biststat,bench_frame_cycles,70
lucerne_ec_tall_biststat,cell_area_um2,187544
lucerne_ec_tall_biststat,core_area_um2,4.31316e+06
lucerne_ec_tall_biststat,die_area_um2,4.31316e+06
lucerne_ec_tall_biststat,excepted_endpoints,1382
lucerne_ec_tall_biststat,exceptions,15
lucerne_ec_tall_biststat,frame_overhead_cycles,6
lucerne_ec_tall_biststat,hold_slack_ns,0.07345
lucerne_ec_tall_biststat,max_delays_ns,7
lucerne_ec_tall_biststat,period_ns,7.142
lucerne_ec_tall_biststat,power_mw,162.795
lucerne_ec_tall_biststat,setup_slack_ns,0.068243
lucerne_ec_tall_biststat,synth_cells,4490
lucerne_ec_tall_biststat,timed_endpoints,17203
lucerne_ec_tall_biststat,wire_length_um,1.07594e+06
lucerne_ec_tall_cause,bench_bins,64
lucerne_ec_tall_cause,bench_clear_flight_cycles_most,353
lucerne_ec_tall_cause,bench_clear_idle_cycles,272
lucerne_ec_tall_cause,bench_frame_cycles,70
lucerne_ec_tall_cause,cell_area_um2,187544
lucerne_ec_tall_cause,core_area_um2,4.31316e+06
lucerne_ec_tall_cause,die_area_um2,4.31316e+06
lucerne_ec_tall_cause,excepted_endpoints,1358
lucerne_ec_tall_cause,exceptions,15
lucerne_ec_tall_cause,frame_overhead_cycles,6
lucerne_ec_tall_cause,hold_slack_ns,0.073571
lucerne_ec_tall_cause,max_delays_ns,7
lucerne_ec_tall_cause,period_ns,7.142
lucerne_ec_tall_cause,power_mw,162.797
lucerne_ec_tall_cause,setup_slack_ns,0.068221
lucerne_ec_tall_cause,synth_cells,4516
lucerne_ec_tall_cause,timed_endpoints,17209
lucerne_ec_tall_cause,wire_length_um,1.09118e+06
lucerne_ec_tall_cause_biststat,bench_bins,64
lucerne_ec_tall_cause_biststat,bench_clear_flight_cycles_most,353
lucerne_ec_tall_cause_biststat,bench_clear_idle_cycles,272
lucerne_ec_tall_cause_biststat,bench_frame_cycles,70
lucerne_ec_tall_cause_biststat,cell_area_um2,187544
lucerne_ec_tall_cause_biststat,core_area_um2,4.31316e+06
lucerne_ec_tall_cause_biststat,die_area_um2,4.31316e+06
lucerne_ec_tall_cause_biststat,excepted_endpoints,1382
lucerne_ec_tall_cause_biststat,exceptions,15
lucerne_ec_tall_cause_biststat,frame_overhead_cycles,6
lucerne_ec_tall_cause_biststat,hold_slack_ns,0.073571
lucerne_ec_tall_cause_biststat,max_delays_ns,7
lucerne_ec_tall_cause_biststat,period_ns,7.142
lucerne_ec_tall_cause_biststat,power_mw,162.797
lucerne_ec_tall_cause_biststat,setup_slack_ns,0.068221
lucerne_ec_tall_cause_biststat,synth_cells,4502
lucerne_ec_tall_cause_biststat,timed_endpoints,17209
lucerne_ec_tall_cause_biststat,wire_length_um,1.09152e+06
