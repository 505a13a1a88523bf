# ======================================================================
# global_place.tcl    Timing-driven global placement
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

global_placement -timing_driven -routability_driven -density $place_density
source $flow_dir/scan_stitch.tcl

estimate_parasitics -placement
repair_design

report_design_area > $report_dir/3_1_global_place.txt

save_stage
