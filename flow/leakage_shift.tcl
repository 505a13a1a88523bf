# ======================================================================
# leakage_shift.tcl    Scan shift judgement of the Vt swaps
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SHIFT_SDC)
update_parasitics $::env(ROUTED_SPEF)

# ----------------------------------------------------------------------
# Floors
# ----------------------------------------------------------------------

# The swaps were settled in the functional mode, which holds scan_en low
# and so does not time the scan paths. Shift keeps the functional floors
# (ps), or the routed layout's own shift hold where that starts lower.
set setup_floor 10.0
set hold_floor  5.0

proc report_figure {path label} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$label +(-?\[0-9.\]+) ps" $text -> value]} {
        utl::error FLW 721 "$path has no line '$label'"
    }
    return $value
}

set routed_report $::env(ROUTED_SHIFT_REPORT)
set floors [dict create \
    setup_ss $setup_floor \
    hold_ss  [expr {min($hold_floor, [report_figure $routed_report "hold wns ss"])}] \
    hold_ff  [expr {min($hold_floor, [report_figure $routed_report "hold wns ff"])}]]

proc shift_misses {} {
    set now [dict create \
        setup_ss [worst_slack -max -corner ss] \
        hold_ss  [worst_slack -min -corner ss] \
        hold_ff  [worst_slack -min -corner ff]]
    set misses {}
    dict for {name floor} $::floors {
        if {[dict get $now $name] < $floor} {
            lappend misses [format "%s %.1f ps under %.1f ps" $name [dict get $now $name] $floor]
        }
    }
    return $misses
}

# ----------------------------------------------------------------------
# Clock swaps taken back on a miss
# ----------------------------------------------------------------------

# A clock swap moves the scan paths' capture against their launch, which
# the functional session could not see. On a miss every clock swap is
# taken back, which restores the tree as routed.
set listing [open $report_dir/7_1_leakage_swaps.txt]
set clock_swaps {}
foreach line [split [string trim [read $listing]] \n] {
    if {[llength $line] != 4} {
        utl::error FLW 722 "7_1_leakage_swaps.txt: unread line '$line'"
    }
    lassign $line name before after kind
    if {$kind eq "clock"} {
        dict set clock_swaps $name $before
    }
}
close $listing

set first_misses [shift_misses]
set clock_taken_back 0
if {[llength $first_misses] > 0 && [dict size $clock_swaps] > 0} {
    puts "shift: [join $first_misses {, }]; the [dict size $clock_swaps] clock swaps are taken back"
    dict for {name master_name} $clock_swaps {
        replace_cell [sta::find_instance $name] $master_name
    }
    set clock_taken_back [dict size $clock_swaps]
}
set misses [shift_misses]
if {[llength $misses] > 0} {
    utl::error FLW 705 "scan shift misses its floors after the swaps: [join $misses {, }]"
}

save_stage
write_verilog $build_dir/$stage.v

report_stage_figures $report_dir/$stage.txt [list \
    "first misses" [llength $first_misses] \
    "clock swaps taken back" $clock_taken_back]
report_worst_paths $report_dir/$stage
