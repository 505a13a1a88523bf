name,figure,value
tssb_slice,bench_cycles_per_block,128
tssb_slice,bench_steady_from_ns,28193.4
tssb_slice,bench_steady_to_ns,31267
tssb_slice,cell_area_um2,16457.9
tssb_slice,core_area_um2,36782.4
tssb_slice,die_area_um2,37639.1
tssb_slice,excepted_endpoints,172
tssb_slice,exceptions,9
tssb_slice,hold_slack_ns,0.008558
tssb_slice,max_delays_ns,0.6667
tssb_slice,period_ns,0.6667
tssb_slice,power_mw,153.056
tssb_slice,setup_slack_ns,0.014749
tssb_slice,synth_cells,89483
tssb_slice,timed_endpoints,101294
tssb_slice,wire_length_um,493487
tssb_slice-lanes1,bench_cycles_per_block,128
tssb_slice-lanes1,bench_steady_from_ns,28193.4
tssb_slice-lanes1,bench_steady_to_ns,31267
tssb_slice-lanes1,cell_area_um2,14522.8
tssb_slice-lanes1,core_area_um2,36782.4
tssb_slice-lanes1,die_area_um2,37639.1
tssb_slice-lanes1,excepted_endpoints,172
tssb_slice-lanes1,exceptions,9
tssb_slice-lanes1,hold_slack_ns,0.00656
tssb_slice-lanes1,max_delays_ns,0.6667
tssb_slice-lanes1,period_ns,0.6667
tssb_slice-lanes1,power_mw,152.385
tssb_slice-lanes1,setup_slack_ns,0.012414
tssb_slice-lanes1,synth_cells,70434
tssb_slice-lanes1,timed_endpoints,99912
tssb_slice-lanes1,wire_length_um,402867
tssb_slice-lanes2,bench_cycles_per_block,64
tssb_slice-lanes2,bench_steady_from_ns,27990.7
tssb_slice-lanes2,bench_steady_to_ns,29783.6
tssb_slice-lanes2,cell_area_um2,20576
tssb_slice-lanes2,core_area_um2,46810
tssb_slice-lanes2,die_area_um2,47775.7
tssb_slice-lanes2,excepted_endpoints,172
tssb_slice-lanes2,exceptions,9
tssb_slice-lanes2,hold_slack_ns,0.006689
tssb_slice-lanes2,max_delays_ns,0.6667
tssb_slice-lanes2,period_ns,0.6667
tssb_slice-lanes2,power_mw,150.434
tssb_slice-lanes2,setup_slack_ns,0.011173
tssb_slice-lanes2,synth_cells,108843
tssb_slice-lanes2,timed_endpoints,119416
tssb_slice-lanes2,wire_length_um,588295
tssb_slice_leakage,bench_cycles_per_block,128
tssb_slice_leakage,bench_steady_from_ns,28193.4
tssb_slice_leakage,bench_steady_to_ns,31267
tssb_slice_leakage,cell_area_um2,14522.8
tssb_slice_leakage,core_area_um2,36782.4
tssb_slice_leakage,die_area_um2,37639.1
tssb_slice_leakage,excepted_endpoints,172
tssb_slice_leakage,exceptions,9
tssb_slice_leakage,hold_slack_ns,0.005788
tssb_slice_leakage,max_delays_ns,0.6667
tssb_slice_leakage,period_ns,0.6667
tssb_slice_leakage,power_mw,152.235
tssb_slice_leakage,setup_slack_ns,0.012351
tssb_slice_leakage,synth_cells,70434
tssb_slice_leakage,timed_endpoints,99912
tssb_slice_leakage,wire_length_um,402867
tssb_slice_leakage-lanes2,bench_cycles_per_block,64
tssb_slice_leakage-lanes2,bench_steady_from_ns,27990.7
tssb_slice_leakage-lanes2,bench_steady_to_ns,29783.6
tssb_slice_leakage-lanes2,cell_area_um2,20576
tssb_slice_leakage-lanes2,core_area_um2,46810
tssb_slice_leakage-lanes2,die_area_um2,47775.7
tssb_slice_leakage-lanes2,excepted_endpoints,172
tssb_slice_leakage-lanes2,exceptions,9
tssb_slice_leakage-lanes2,hold_slack_ns,0.006689
tssb_slice_leakage-lanes2,max_delays_ns,0.6667
tssb_slice_leakage-lanes2,period_ns,0.6667
tssb_slice_leakage-lanes2,power_mw,150.231
tssb_slice_leakage-lanes2,setup_slack_ns,0.010707
tssb_slice_leakage-lanes2,synth_cells,108843
tssb_slice_leakage-lanes2,timed_endpoints,119416
tssb_slice_leakage-lanes2,wire_length_um,588295
tssb_slice_monitor-lanes2,bench_cycles_per_block,64
tssb_slice_monitor-lanes2,bench_steady_from_ns,27990.7
tssb_slice_monitor-lanes2,bench_steady_to_ns,49932.3
tssb_slice_monitor-lanes2,cell_area_um2,20905.2
tssb_slice_monitor-lanes2,core_area_um2,46810
tssb_slice_monitor-lanes2,die_area_um2,47775.7
tssb_slice_monitor-lanes2,excepted_endpoints,172
tssb_slice_monitor-lanes2,exceptions,9
tssb_slice_monitor-lanes2,hold_slack_ns,0.008605
tssb_slice_monitor-lanes2,max_delays_ns,0.6667
tssb_slice_monitor-lanes2,period_ns,0.6667
tssb_slice_monitor-lanes2,power_mw,193.646
tssb_slice_monitor-lanes2,setup_slack_ns,-0.006222
tssb_slice_monitor-lanes2,synth_cells,112393
tssb_slice_monitor-lanes2,timed_endpoints,120856
tssb_slice_monitor-lanes2,wire_length_um,621713
