# ======================================================================
# detail_place.tcl    Legal placement and its checks
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/3_2_check_placement.txt

report_design_area > $report_dir/3_2_detail_place.txt

save_stage
