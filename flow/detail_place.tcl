# ======================================================================
# detail_place.tcl    Legal placement, setup repair and its checks
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

detailed_placement
optimize_mirroring
estimate_parasitics -placement
set report [open $report_dir/3_2_detail_place.txt w]
puts $report [format "before repair: wns %.1f ps, tns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
report_endpoints_by_module $report 0

# Sizing and buffering only, with ideal clocks: paths that this leaves
# short are the RTL's to pipeline.
repair_timing -setup -setup_margin $placed_setup_margin
detailed_placement
estimate_parasitics -placement
puts $report [format "after repair:  wns %.1f ps, tns %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report

check_placement -verbose -report_file_name $report_dir/3_2_check_placement.txt
report_design_area >> $report_dir/3_2_detail_place.txt

save_stage
