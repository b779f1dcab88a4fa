name,figure,value
halfbeak_mtp,bench_block_latency_cycles,32
halfbeak_mtp,bench_candidates_per_crossing,12
halfbeak_mtp,bench_workload_end_ns,40557
halfbeak_mtp,bench_workload_start_ns,15609
halfbeak_mtp,cell_area_um2,601387
halfbeak_mtp,core_area_um2,3.99471e+06
halfbeak_mtp,die_area_um2,7.77585e+06
halfbeak_mtp,excepted_endpoints,356
halfbeak_mtp,exceptions,18
halfbeak_mtp,hold_slack_ns,0.101598
halfbeak_mtp,max_delays_ns,36.632
halfbeak_mtp,period_ns,8.316
halfbeak_mtp,power_mw,226.686
halfbeak_mtp,setup_slack_ns,0.152487
halfbeak_mtp,synth_cells,24471
halfbeak_mtp,timed_endpoints,24726
halfbeak_mtp,wire_length_um,3.57528e+06
halfbeak_mtp_eco,bench_block_latency_cycles,32
halfbeak_mtp_eco,bench_candidates_per_crossing,12
halfbeak_mtp_eco,bench_workload_end_ns,40557
halfbeak_mtp_eco,bench_workload_start_ns,15609
halfbeak_mtp_eco,cell_area_um2,617685
halfbeak_mtp_eco,core_area_um2,3.99471e+06
halfbeak_mtp_eco,die_area_um2,7.77585e+06
halfbeak_mtp_eco,excepted_endpoints,356
halfbeak_mtp_eco,exceptions,18
halfbeak_mtp_eco,hold_slack_ns,0.103089
halfbeak_mtp_eco,max_delays_ns,36.632
halfbeak_mtp_eco,period_ns,8.316
halfbeak_mtp_eco,power_mw,228.383
halfbeak_mtp_eco,setup_slack_ns,1.55645
halfbeak_mtp_eco,synth_cells,24471
halfbeak_mtp_eco,timed_endpoints,24726
halfbeak_mtp_eco,wire_length_um,3.59557e+06
halfbeak_mtp_fill,bench_block_latency_cycles,32
halfbeak_mtp_fill,bench_candidates_per_crossing,12
halfbeak_mtp_fill,bench_workload_end_ns,40557
halfbeak_mtp_fill,bench_workload_start_ns,15609
halfbeak_mtp_fill,cell_area_um2,627410
halfbeak_mtp_fill,core_area_um2,3.99471e+06
halfbeak_mtp_fill,die_area_um2,7.77585e+06
halfbeak_mtp_fill,excepted_endpoints,356
halfbeak_mtp_fill,exceptions,18
halfbeak_mtp_fill,hold_slack_ns,0.103086
halfbeak_mtp_fill,max_delays_ns,36.632
halfbeak_mtp_fill,period_ns,8.316
halfbeak_mtp_fill,power_mw,228.407
halfbeak_mtp_fill,setup_slack_ns,1.55138
halfbeak_mtp_fill,synth_cells,24471
halfbeak_mtp_fill,timed_endpoints,24726
halfbeak_mtp_fill,wire_length_um,3.60091e+06
halfbeak_mtp_spares,bench_block_latency_cycles,32
halfbeak_mtp_spares,bench_candidates_per_crossing,12
halfbeak_mtp_spares,bench_workload_end_ns,40557
halfbeak_mtp_spares,bench_workload_start_ns,15609
halfbeak_mtp_spares,cell_area_um2,627410
halfbeak_mtp_spares,core_area_um2,3.99471e+06
halfbeak_mtp_spares,die_area_um2,7.77585e+06
halfbeak_mtp_spares,excepted_endpoints,356
halfbeak_mtp_spares,exceptions,18
halfbeak_mtp_spares,hold_slack_ns,0.103086
halfbeak_mtp_spares,max_delays_ns,36.632
halfbeak_mtp_spares,period_ns,8.316
halfbeak_mtp_spares,power_mw,228.401
halfbeak_mtp_spares,setup_slack_ns,1.55138
halfbeak_mtp_spares,synth_cells,24471
halfbeak_mtp_spares,timed_endpoints,24726
halfbeak_mtp_spares,wire_length_um,3.60091e+06
mtp_sector,bench_bist_cycles,5126
mtp_sector,bench_candidates_per_cycle,1
mtp_sector,bench_sector_latency_cycles,17
mtp_sector,bench_sustained_end_ns,127800
mtp_sector,bench_sustained_start_ns,102852
mtp_sector,cell_area_um2,260176
mtp_sector,core_area_um2,1.06678e+06
mtp_sector,die_area_um2,1.09851e+06
mtp_sector,excepted_endpoints,0
mtp_sector,exceptions,4
mtp_sector,hold_slack_ns,0.089512
mtp_sector,period_ns,8.316
mtp_sector,power_mw,45.7511
mtp_sector,setup_slack_ns,0.922593
mtp_sector,synth_cells,12381
mtp_sector,timed_endpoints,10074
mtp_sector,wire_length_um,835775
mtp_sector_eco,bench_bist_cycles,5126
mtp_sector_eco,bench_candidates_per_cycle,1
mtp_sector_eco,bench_sector_latency_cycles,17
mtp_sector_eco,bench_sustained_end_ns,127800
mtp_sector_eco,bench_sustained_start_ns,102852
mtp_sector_eco,cell_area_um2,266428
mtp_sector_eco,core_area_um2,1.06678e+06
mtp_sector_eco,die_area_um2,1.09851e+06
mtp_sector_eco,excepted_endpoints,0
mtp_sector_eco,exceptions,4
mtp_sector_eco,hold_slack_ns,0.132236
mtp_sector_eco,period_ns,8.316
mtp_sector_eco,power_mw,46.0745
mtp_sector_eco,setup_slack_ns,0.928513
mtp_sector_eco,synth_cells,12381
mtp_sector_eco,timed_endpoints,10074
mtp_sector_eco,wire_length_um,842242
mtp_sector_fill,bench_bist_cycles,5126
mtp_sector_fill,bench_candidates_per_cycle,1
mtp_sector_fill,bench_sector_latency_cycles,17
mtp_sector_fill,bench_sustained_end_ns,127800
mtp_sector_fill,bench_sustained_start_ns,102852
mtp_sector_fill,cell_area_um2,271737
mtp_sector_fill,core_area_um2,1.06678e+06
mtp_sector_fill,die_area_um2,1.09851e+06
mtp_sector_fill,excepted_endpoints,0
mtp_sector_fill,exceptions,4
mtp_sector_fill,hold_slack_ns,0.13256
mtp_sector_fill,period_ns,8.316
mtp_sector_fill,power_mw,46.0778
mtp_sector_fill,setup_slack_ns,0.927788
mtp_sector_fill,synth_cells,12381
mtp_sector_fill,timed_endpoints,10074
mtp_sector_fill,wire_length_um,844766
mtp_sector_spares,bench_bist_cycles,5126
mtp_sector_spares,bench_candidates_per_cycle,1
mtp_sector_spares,bench_sector_latency_cycles,17
mtp_sector_spares,bench_sustained_end_ns,127800
mtp_sector_spares,bench_sustained_start_ns,102852
mtp_sector_spares,cell_area_um2,271737
mtp_sector_spares,core_area_um2,1.06678e+06
mtp_sector_spares,die_area_um2,1.09851e+06
mtp_sector_spares,excepted_endpoints,0
mtp_sector_spares,exceptions,4
mtp_sector_spares,hold_slack_ns,0.13256
mtp_sector_spares,period_ns,8.316
mtp_sector_spares,power_mw,46.0778
mtp_sector_spares,setup_slack_ns,0.927788
mtp_sector_spares,synth_cells,12381
mtp_sector_spares,timed_endpoints,10074
mtp_sector_spares,wire_length_um,844766
