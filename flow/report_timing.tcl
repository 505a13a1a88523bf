# ======================================================================
# report_timing.tcl    Placed timing at SS in the functional mode
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

# Ideal clocks before the tree. The constraints carry the derates and
# the uncertainty.
estimate_parasitics -placement

set summary [open $report_dir/3_timing.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "worst hold %.1f ps (ideal clocks)" [sta::worst_slack -min]]

# Vt mix of the logic cells, taps and fill left out
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
        dict incr vt_counts $tag
    }
}
set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
puts $summary [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $vt_counts L] / $cells}] \
    [expr {100.0 * [dict get $vt_counts R] / $cells}] \
    [expr {100.0 * [dict get $vt_counts SL] / $cells}]]

# ----------------------------------------------------------------------
# Tight endpoints by module
# ----------------------------------------------------------------------

report_endpoints_by_module $summary $watch_slack
close $summary

# ----------------------------------------------------------------------
# Worst paths, stage by stage
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/3_timing_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_timing_drv.txt
