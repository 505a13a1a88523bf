# ======================================================================
# leakage_shift.tcl    Scan shift timing after leakage recovery
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SHIFT_SDC)
update_parasitics $build_dir/5_3_detail_route.spef

# The swaps were settled in the functional mode alone. The report is
# written only when shift still meets setup and hold at both corners.
set setup_ss [worst_slack -max -corner ss]
set hold_ss  [worst_slack -min -corner ss]
set hold_ff  [worst_slack -min -corner ff]
puts [format "shift: setup %.1f ps, hold %.1f ps SS, %.1f ps FF" $setup_ss $hold_ss $hold_ff]
if {min($setup_ss, $hold_ss, $hold_ff) < 0} {
    utl::error FLW 705 "scan shift fails after the swaps"
}

report_worst_paths $report_dir/$stage
report_stage_figures $report_dir/$stage.txt
