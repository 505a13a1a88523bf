# ======================================================================
# corners.tcl    Loading of the stages timed at SS and FF
# ======================================================================

source [file dirname [file normalize [info script]]]/common.tcl
source $flow_dir/clock_skew.tcl

# From the clock tree on, every stage times the SS and FF corners in one
# session. The macros have one typical view, which serves both.
proc load_corner_stage {sdc {tree_built 1}} {
    define_corners ss ff
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner ss $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner ff $lib
    }
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty -corner ss $lib
        read_liberty -corner ff $lib
    }
    read_db $::env(PREVIOUS)

    set ::clock_tree_built $tree_built
    set ::stage_sdc $sdc
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::env(DONT_USE_CELLS)
}

set timing_corners {ss ff}

# Port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. They are read again
# whenever the parasitics change, as sign-off reads them after its
# extraction.
proc update_parasitics {source} {
    switch -- $source {
        placement      { estimate_parasitics -placement }
        global_routing { estimate_parasitics -global_routing }
        default        { read_spef $source }
    }
    read_sdc $::stage_sdc
}

# Options that the layout tool has beyond OpenROAD's, which the tool
# layer names by command
# The functional SDC holds scan_en low, so timing sees no slew on its
# tree and repair passes it by, while sign-off checks those slews in both
# modes. The case is lifted while the limits are repaired.
proc repair_limits {} {
    unset_case_analysis [get_ports $::scan_enable_port]
    repair_design -slew_margin $::repair_slew_margin {*}[tool_options repair_design]
    set_case_analysis 0 [get_ports $::scan_enable_port]
}

proc tool_options {command} {
    if {![info exists ::tool_options]} {
        set ::tool_options {}
        if {[info exists ::env(FLOW_TOOL_OPTIONS)]} {
            source $::env(FLOW_TOOL_OPTIONS)
        }
    }
    if {[dict exists $::tool_options $command]} {
        return [dict get $::tool_options $command]
    }
    return {}
}

# ----------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------

proc count_logic_cells {} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr count
        }
    }
    return $count
}

# Setup at SS, hold at both corners, cells and area, and the lines that
# a stage adds (overflow, router violations) as label and value pairs
proc report_stage_figures {path {extra {}}} {
    set report [open $path w]
    puts $report [format "%-22s %10.1f ps" "setup wns ss" [worst_slack -max -corner ss]]
    puts $report [format "%-22s %10.1f ps" "setup tns ss" [total_negative_slack -max -corner ss]]
    foreach corner $::timing_corners {
        puts $report [format "%-22s %10.1f ps" "hold wns $corner" [worst_slack -min -corner $corner]]
        puts $report [format "%-22s %10.1f ps" "hold tns $corner" [total_negative_slack -min -corner $corner]]
    }
    puts $report [format "%-22s %10d" "logic cells" [count_logic_cells]]
    with_output_to_variable area {report_design_area}
    puts $report [string trim $area]
    foreach {label value} $extra {
        puts $report [format "%-22s %10s" $label $value]
    }
    close $report
}

# Worst paths: setup at SS, hold at SS and FF
proc report_worst_paths {prefix} {
    report_checks -path_delay max -corner ss -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
        > ${prefix}_setup.txt
    foreach corner $::timing_corners {
        report_checks -path_delay min -corner $corner -group_path_count 5 -endpoint_path_count 1 \
            -sort_by_slack -format full_clock_expanded -digits 1 > ${prefix}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_limits.txt
}

# Markers in a router or congestion report, 0 for a missing file
proc count_markers {path} {
    if {![file exists $path]} {
        return 0
    }
    set channel [open $path]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Signal and clock nets with two pins or more and no wire
proc count_unrouted_nets {} {
    set count 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
        }
    }
    return $count
}
