# ======================================================================
# views.tcl    Hand-off views of the routed slice
# ======================================================================

source [file dirname [info script]]/common.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set final    $::env(VIEW_DB)

# ----------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_views
    read_db $final
    write_abstract_lef -bloat_occupied_layers $view_dir/tssb_slice.lef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $view_dir/tssb_slice.spef
    exit 0
}

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

# Every session below loads one corner, since with several corners
# loaded the fast model took the slow clock-to-output delays, and the
# mean clock arrival is taken at one corner.
set corner $::env(VIEW_CORNER)
switch -- $corner {
    ss { set libs $::env(LIB_FILES) }
    ff { set libs $::env(FAST_LIB_FILES) }
    default { error "views: unknown corner $corner" }
}
define_corners $corner
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $final
read_spef $view_dir/tssb_slice.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The SDC has no set_driving_cell, so that no input arc carries the
# driver of this level.
if {$view eq "liberty"} {
    write_timing_model -library_name tssb_slice_$corner -cell_name tssb_slice $view_dir/tssb_slice_$corner.lib
    report_checks -path_delay min_max -format end > $view_dir/tssb_slice_$corner.timing.txt
    exit 0
}

if {$view ne "ports"} {
    error "views: unknown view $view"
}

# ----------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------

# The project constraints count port budgets from the register nearest
# the mean clock arrival. The timer counts a -max input delay from the
# late arrival at that register and a -min one from the early arrival,
# so both are written beside the mean.
proc clock_pin_arrivals {clock pin} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set pattern "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)"
    if {![regexp $pattern $text -> early late]} {
        error "views: no rising clock arrival at [get_full_name $pin]"
    }
    return [list $early $late]
}

if {[info exists ::env(VIEW_ARRIVALS)]} {
    set listing [open $::env(VIEW_ARRIVALS) w]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set reference [at_mean_arrival $name]
        if {[lindex $reference 2] ne "-reference_pin"} {
            error "views: $name has no reference register"
        }
        set pin [lindex $reference 3]
        lassign [clock_pin_arrivals $name $pin] early late
        puts $listing [format "%-8s %10.3f %10.3f %10.3f %s" $name [mean_clock_arrival $name] \
                           $early $late [get_full_name $pin]]
    }
    close $listing
}

# Insertion delay and skew at the registers, clock gates and macros left out
if {[info exists ::env(VIEW_CLOCKS)]} {
    source $flow_dir/clock_skew.tcl
    set listing [open $::env(VIEW_CLOCKS) w]
    puts $listing [format "%-10s %6s %9s %9s %9s %9s" clock count first mean last skew]
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        set values {}
        foreach pin [register_clock_pins $name] {
            set arrival [rising_arrival $pin $corner $name]
            if {$arrival eq {}} {
                error "views: no arrival of $name at [get_full_name $pin]"
            }
            lappend values $arrival
        }
        puts $listing [spread_line $name $values]
    }
    close $listing
}

# ----------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------

# Worst setup and hold slack of each port but the clocks, once as timed
# and once without reconvergence credit. An output timed against the
# reference register gets credit for the clock path it shares with the
# launching register, which a delay against the clock port cannot carry,
# so only the second compares.
proc write_port_slacks {channel credit} {
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        puts $channel [format "%-5s %-24s %-6s %s %s" $credit [get_full_name $port] \
                           [get_property $port direction] \
                           [get_property $port slack_max] [get_property $port slack_min]]
    }
}

set listing [open $::env(VIEW_SLACKS) w]
write_port_slacks $listing crpr
sta::set_crpr_enabled 0
write_port_slacks $listing plain
close $listing
