name,figure,value
tssb_slice,bench_cycles_per_block,128
tssb_slice,bench_steady_from_ns,28194.1
tssb_slice,bench_steady_to_ns,31267.6
tssb_slice,cell_area_um2,15541
tssb_slice,core_area_um2,36782.4
tssb_slice,die_area_um2,37639.1
tssb_slice,excepted_endpoints,172
tssb_slice,exceptions,9
tssb_slice,hold_slack_ns,0.009609
tssb_slice,max_delays_ns,0.6667
tssb_slice,period_ns,0.6667
tssb_slice,power_mw,152.399
tssb_slice,setup_slack_ns,0.016252
tssb_slice,synth_cells,84768
tssb_slice,timed_endpoints,95974
tssb_slice,wire_length_um,460288
