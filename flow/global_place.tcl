# ======================================================================
# global_place.tcl    Timing-driven global placement
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density
run_hook global_place
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
repair_design

report_design_area > $report_dir/3_1_global_place.txt

save_stage
