# ======================================================================
# detail_route.tcl    Detailed route, its checks and extracted timing
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------

# Decap cells take the free sites before the router, so that its wires
# keep their spacing to the cells' M1 shapes. Every decap cell is an even
# number of sites wide, so the plain fillers of the finishing stage join
# this pass for the narrow and odd gaps. No cell moves after this stage.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect

set decap_count 0
foreach inst [[block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decap_count
    }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this reports zero by
# construction; it stays to catch a LEF that gains them.
check_antennas -report_file $report_dir/5_3_antennas.txt

save_stage

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_detail_route.spef
update_parasitics $build_dir/5_3_detail_route.spef

report_stage_figures $report_dir/5_3_detail_route.txt [list \
    "router violations" [count_markers $report_dir/5_3_route_drc.rpt] \
    "unrouted nets" [count_unrouted_nets] \
    "decap cells" $decap_count]
report_worst_paths $report_dir/5_3_detail_route
report_clock_spread clk_dsp $report_dir/5_3_clock_skew.txt
