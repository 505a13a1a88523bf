# ======================================================================
# monitor_repair.tcl    Setup and hold repair around the changed nets
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl

# One stage a mode: the functional mode first, then scan shift
set shift [string match *shift* $stage]
load_corner_stage [expr {$shift ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]
update_parasitics [file rootname $::env(PREVIOUS)].spef

report_stage_figures $report_dir/${stage}_before_repair.txt [list \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /]]
report_worst_paths $report_dir/${stage}_before_repair

lassign [touched_slacks] start_setup start_hold_ss start_hold_ff
set start_hold [expr {min($start_hold_ss, $start_hold_ff)}]
set added {}
set markers 0

set setup_needed [expr {!$shift && $start_setup < $monitor_setup_floor}]
if {$start_hold < $route_hold_floor || $setup_needed} {
    set added [repair_touched $setup_needed [expr {$start_hold < $route_hold_floor}]]
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    set markers [count_markers $report_dir/${stage}_drc.rpt]
    if {$markers > 0} {
        utl::error FLW 851 "$markers router violations after repair, see ${stage}_drc.rpt"
    }
}

save_stage

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$stage.spef
update_parasitics $build_dir/$stage.spef

report_stage_figures $report_dir/$stage.txt [list \
    "setup before repair" [format %.1f $start_setup] \
    "hold before repair" [format %.1f $start_hold] \
    "repair cells" [llength $added] \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /] \
    "router violations" $markers \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
