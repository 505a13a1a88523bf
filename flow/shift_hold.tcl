# ======================================================================
# shift_hold.tcl    Hold repair in scan shift
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SHIFT_SDC)

# Shift times pclk and clk_dsp together at 5 ns. The chain that starts on
# the pclk registers crosses into clk_dsp behind its lockup latch, every
# chain link is a short path from one scan output to the next scan input,
# and the APB fields cross on D pins, whose hold checks stay on while
# scan_en is high. This runs once on placement and again on the global
# routes, after the functional repair there.
set routed [string match 5_* $stage]
update_parasitics [expr {$routed ? "global_routing" : "placement"}]
report_stage_figures $report_dir/${stage}_before_repair.txt
report_worst_paths $report_dir/${stage}_before_repair

# The scan links reach the scan inputs only with scan_en high, so the
# functional repair does not see their slews, and sign-off found 333 ps at
# one scan input against the kit's 320 ps. They are repaired on the global
# routes, where few are left, since buffers added at placement moved
# enough cells to cost the functional setup 10 ps.
if {$routed} {
    repair_design -slew_margin $repair_slew_margin {*}[tool_options repair_design]
}
repair_timing -hold -hold_margin $shift_hold_margin {*}[tool_options "repair_timing -hold"]

if {$routed} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
} else {
    detailed_placement
}
update_parasitics [expr {$routed ? "global_routing" : "placement"}]
report_stage_figures $report_dir/$stage.txt
report_worst_paths $report_dir/$stage

save_stage
