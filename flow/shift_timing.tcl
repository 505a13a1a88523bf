# ======================================================================
# shift_timing.tcl    Scan shift timing of the routed layout
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SHIFT_SDC)

update_parasitics [file rootname $::env(PREVIOUS)].spef
report_stage_figures $report_dir/5_6_shift_timing.txt
report_worst_paths $report_dir/5_6_shift_timing
