# ======================================================================
# report_timing.tcl    Placed timing at SS in the functional mode
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

# Ideal clocks before the tree; 5% derate on top of the SDC's margins
set_timing_derate -late  $timing_derate_late
set_timing_derate -early $timing_derate_early
estimate_parasitics -placement

set summary [open $report_dir/3_timing.txt w]
puts $summary [format "wns %.1f ps" [sta::worst_slack -max]]
puts $summary [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $summary [format "worst hold %.1f ps (ideal clocks)" [sta::worst_slack -min]]

# ----------------------------------------------------------------------
# Failing endpoints by module
# ----------------------------------------------------------------------

# The netlist is flat, so the module is the instance path of the
# endpoint's register without its own name.
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set by_module {}
foreach path $paths {
    set pin  [get_full_name [$path pin]]
    set inst [file dirname [string map {. /} [regsub {/[^/]+$} $pin {}]]]
    set module [string map {/ .} [regsub {\[[0-9]+\]\$.*$} $inst {}]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $by_module $module]} {
        dict set by_module $module [list 0 $slack]
    }
    lassign [dict get $by_module $module] count worst
    dict set by_module $module [list [incr count] [expr {min($worst, $slack)}]]
}
puts $summary "failing_endpoints [llength $paths]"
puts $summary [format "%-60s %8s %10s" module endpoints worst_ps]
set rows {}
dict for {module figures} $by_module {
    lappend rows [list $module {*}$figures]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row module count worst
    puts $summary [format "%-60s %8d %10.1f" $module $count $worst]
}
close $summary

# ----------------------------------------------------------------------
# Worst paths, stage by stage
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout input_pin} -digits 1 > $report_dir/3_timing_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/3_timing_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/3_timing_drv.txt
