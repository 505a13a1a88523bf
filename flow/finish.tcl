# ======================================================================
# finish.tcl    Filler cells and the final layout and netlist
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

filler_placement $filler_cells
global_connect
check_placement -verbose -report_file_name $report_dir/6_final_check_placement.txt

save_stage
write_verilog $build_dir/$stage.v

# Fillers carry no signal, so the parasitics of the route still hold
update_parasitics [file rootname $::env(PREVIOUS)].spef
report_stage_figures $report_dir/6_final.txt [list \
    "router violations" [count_markers $report_dir/5_3_route_drc.rpt] \
    "unrouted nets" [count_unrouted_nets]]
