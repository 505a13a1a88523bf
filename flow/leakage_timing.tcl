# ======================================================================
# leakage_timing.tcl    Functional timing after the leakage ECO
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)
update_parasitics $::env(ROUTED_SPEF)

report_stage_figures $report_dir/$stage.txt
report_worst_paths $report_dir/$stage
report_clock_spread clk_dsp $report_dir/${stage}_clock_skew.txt

set setup_ss [worst_slack -max -corner ss]
set hold_ss  [worst_slack -min -corner ss]
set hold_ff  [worst_slack -min -corner ff]
puts [format "functional: setup %.1f ps, hold %.1f ps SS, %.1f ps FF" $setup_ss $hold_ss $hold_ff]
if {min($setup_ss, $hold_ss, $hold_ff) < 0} {
    utl::error FLW 706 "the functional mode fails after the leakage ECO"
}
