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
    route_touched $report_dir/${stage}_drc.rpt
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

# A setup repair that leaves the touched paths worse on their routed
# wires than it found them, with hold met before it, is taken back: its
# resized cells' nets go round the others again, which can cost more than
# the sizes gain. The stage then keeps its input database and reports.
lassign [touched_slacks] end_setup end_hold_ss end_hold_ff
if {$setup_needed && $start_hold >= $route_hold_floor && $end_setup < $start_setup} {
    set previous [file rootname $::env(PREVIOUS)]
    foreach suffix {odb def spef} {
        file copy -force $previous.$suffix $build_dir/$stage.$suffix
        # The copy keeps the input's time, which make would take as out of date
        file mtime $build_dir/$stage.$suffix [clock seconds]
    }
    foreach report [glob -directory $report_dir ${stage}_before_repair*.txt] {
        regsub {_before_repair} $report {} kept
        file copy -force $report $kept
    }
    set handle [open $report_dir/$stage.txt a]
    puts $handle [format "%-22s %10.1f" "setup after repair" $end_setup]
    puts $handle [format "%-22s %10d" "repair cells" [llength $added]]
    puts $handle [format "%-22s %10d" "repair taken back" 1]
    puts $handle [format "%-22s %10d" "router violations" 0]
    puts $handle [format "%-22s %10d" "unrouted nets" [count_unrouted_nets]]
    close $handle
    puts "monitor repair: taken back, setup [format %.1f $end_setup] ps after it against [format %.1f $start_setup] ps before"
    exit 0
}

report_stage_figures $report_dir/$stage.txt [list \
    "setup before repair" [format %.1f $start_setup] \
    "hold before repair" [format %.1f $start_hold] \
    "repair cells" [llength $added] \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /] \
    "repair taken back" 0 \
    "router violations" $markers \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
