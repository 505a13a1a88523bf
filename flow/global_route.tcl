# ======================================================================
# global_route.tcl    Global route and repair on its parasitics
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

set congestion_file $report_dir/5_1_congestion.rpt
file delete $congestion_file

# ----------------------------------------------------------------------
# Macro pin edges
# ----------------------------------------------------------------------

# Macro pins are entered on M4 from their channel. A via dropped onto a
# pin, on the M5 track that runs inside it, leaves its M4 enclosure too
# close to the macro's first supply stripe (740 router violations at the
# spectra macros), so M5 is kept off a strip along every pin edge.
set m5 [[[ord::get_db] getTech] findLayer M5]
foreach inst [macros] {
    set box [$inst getBBox]
    set pin_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            incr pin_x [[$iterm getBBox] xMin]
            incr pins
        }
    }
    set pin_x [expr {$pin_x / $pins}]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set edge [$box xMin]
    } else {
        set edge [$box xMax]
    }
    set half [dbu $macro_pin_keepout]
    odb::dbObstruction_create [block] $m5 [expr {$edge - $half}] [$box yMin] \
        [expr {$edge + $half}] [$box yMax]
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

# The route is allowed to end congested so that its map can be read;
# the stage stops on overflow after writing it.
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

update_parasitics global_routing
report_stage_figures $report_dir/5_1_before_repair.txt \
    [list overflow [count_markers $congestion_file]]
report_worst_paths $report_dir/5_1_before_repair

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

repair_limits
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $routed_hold_margin {*}[tool_options "repair_timing -hold"]

# New and resized cells are legalized and their nets routed again
global_route -start_incremental
detailed_placement
file delete $congestion_file
global_route -end_incremental -congestion_report_file $congestion_file

update_parasitics global_routing
report_stage_figures $report_dir/5_1_global_route.txt \
    [list overflow [count_markers $congestion_file]]
report_worst_paths $report_dir/5_1_global_route
report_clock_spread clk_dsp $report_dir/5_1_clock_skew.txt
report_endpoints_by_module [set report [open $report_dir/5_1_endpoints.txt w]] $watch_slack
close $report

save_stage

if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
    error "global_route: overflow left, see $congestion_file"
}
