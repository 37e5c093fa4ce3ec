name,figure,value
dardanelle_gbt,bench_prefetch_hin_waits,86
dardanelle_gbt,bench_record_stalls,0
dardanelle_gbt,bench_same_bin_records,5880
dardanelle_gbt,bench_scan_cycles,1543
dardanelle_gbt,cell_area_um2,8149.55
dardanelle_gbt,core_area_um2,28137.9
dardanelle_gbt,die_area_um2,28877.6
dardanelle_gbt,excepted_endpoints,1272
dardanelle_gbt,exceptions,12
dardanelle_gbt,hold_slack_ns,0.002017
dardanelle_gbt,max_delays_ns,0.9375
dardanelle_gbt,period_ns,0.9375
dardanelle_gbt,power_mw,72.1131
dardanelle_gbt,setup_slack_ns,0.0112
dardanelle_gbt,synth_cells,53854
dardanelle_gbt,timed_endpoints,37958
dardanelle_gbt,wire_length_um,350221
dardanelle_gbt_1200,bench_prefetch_hin_waits,85
dardanelle_gbt_1200,bench_record_stalls,0
dardanelle_gbt_1200,bench_same_bin_records,5880
dardanelle_gbt_1200,bench_scan_cycles,1543
dardanelle_gbt_1200,cell_area_um2,8303.31
dardanelle_gbt_1200,core_area_um2,28137.9
dardanelle_gbt_1200,die_area_um2,28877.6
dardanelle_gbt_1200,excepted_endpoints,1320
dardanelle_gbt_1200,exceptions,12
dardanelle_gbt_1200,hold_slack_ns,0.003042
dardanelle_gbt_1200,max_delays_ns,0.8333
dardanelle_gbt_1200,period_ns,0.8333
dardanelle_gbt_1200,power_mw,82.4886
dardanelle_gbt_1200,setup_slack_ns,0.008263
dardanelle_gbt_1200,synth_cells,53937
dardanelle_gbt_1200,timed_endpoints,39426
dardanelle_gbt_1200,wire_length_um,347508
dardanelle_gbt_skip,bench_prefetch_hin_waits,86
dardanelle_gbt_skip,bench_record_stalls,0
dardanelle_gbt_skip,bench_same_bin_records,5880
dardanelle_gbt_skip,bench_scan_cycles,1543
dardanelle_gbt_skip,cell_area_um2,8171.32
dardanelle_gbt_skip,core_area_um2,28137.9
dardanelle_gbt_skip,die_area_um2,28877.6
dardanelle_gbt_skip,excepted_endpoints,1320
dardanelle_gbt_skip,exceptions,12
dardanelle_gbt_skip,hold_slack_ns,0.001656
dardanelle_gbt_skip,max_delays_ns,0.9375
dardanelle_gbt_skip,period_ns,0.9375
dardanelle_gbt_skip,power_mw,72.1416
dardanelle_gbt_skip,setup_slack_ns,0.00966
dardanelle_gbt_skip,synth_cells,53756
dardanelle_gbt_skip,timed_endpoints,38054
dardanelle_gbt_skip,wire_length_um,353038
