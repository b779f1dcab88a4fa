name,figure,value
mtp_sector,bench_bist_cycles,5126
mtp_sector,bench_candidates_per_cycle,1
mtp_sector,bench_sector_latency_cycles,17
mtp_sector,bench_sustained_end_ns,127800
mtp_sector,bench_sustained_start_ns,102852
mtp_sector,cell_area_um2,260479
mtp_sector,core_area_um2,1.06678e+06
mtp_sector,die_area_um2,1.09851e+06
mtp_sector,excepted_endpoints,0
mtp_sector,exceptions,4
mtp_sector,hold_slack_ns,0.0762
mtp_sector,period_ns,8.316
mtp_sector,power_mw,46.3192
mtp_sector,setup_slack_ns,0.893569
mtp_sector,synth_cells,12381
mtp_sector,timed_endpoints,10074
mtp_sector,wire_length_um,874944
