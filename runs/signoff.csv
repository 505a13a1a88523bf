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
tssb_slice-lanes1,cell_area_um2,14495.3
tssb_slice-lanes1,core_area_um2,36782.4
tssb_slice-lanes1,die_area_um2,37639.1
tssb_slice-lanes1,excepted_endpoints,172
tssb_slice-lanes1,exceptions,9
tssb_slice-lanes1,hold_slack_ns,0.008437
tssb_slice-lanes1,max_delays_ns,0.6667
tssb_slice-lanes1,period_ns,0.6667
tssb_slice-lanes1,power_mw,151.513
tssb_slice-lanes1,setup_slack_ns,0.012711
tssb_slice-lanes1,synth_cells,70434
tssb_slice-lanes1,timed_endpoints,99912
tssb_slice-lanes1,wire_length_um,396383
