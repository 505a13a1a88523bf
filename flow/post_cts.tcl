# ======================================================================
# post_cts.tcl    Setup and hold repair behind the clock tree
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

update_parasitics placement
report_stage_figures $report_dir/4_2_before_repair.txt

# ----------------------------------------------------------------------
# Limits and setup at SS
# ----------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $post_cts_setup_margin

# ----------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------

repair_timing -hold -hold_margin $post_cts_hold_margin

detailed_placement
update_parasitics placement

report_stage_figures $report_dir/4_2_post_cts.txt
report_worst_paths $report_dir/4_2_post_cts
report_clock_spread clk_dsp $report_dir/4_2_clock_skew.txt
report_endpoints_by_module [set report [open $report_dir/4_2_endpoints.txt w]] $watch_slack
close $report

save_stage
