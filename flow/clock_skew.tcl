# ======================================================================
# clock_skew.tcl    Insertion delay and skew of a clock by corner
# ======================================================================

# Each sink counts with the middle of its early and late rising arrival,
# so the derates widen no spread. Clock gates are not sinks. The report
# fails on a sink without an arrival, on sinks that the clock port drives
# with no tree and on a clock that is still ideal.

proc rising_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} {
        return {}
    }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    return [expr {($early + $late) / 2.0}]
}

proc spread_line {label values} {
    set sorted [lsort -real $values]
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%-10s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] $low $mean $high [expr {$high - $low}]]
}

# Register clock pins of a clock; clock gates and macros left out
proc register_clock_pins {clock} {
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[[block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            continue
        }
        set clocks_out 0
        foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            if {[sta::is_clock $out]} {
                set clocks_out 1
            }
        }
        if {!$clocks_out} {
            lappend registers $pin
        }
    }
    return $registers
}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [macros] {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

proc mean_register_arrival {clock corner} {
    set values {}
    foreach pin [register_clock_pins $clock] {
        set arrival [rising_arrival $pin $corner $clock]
        if {$arrival ne {}} {
            lappend values $arrival
        }
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc report_clock_spread {clock path} {
    set registers  [register_clock_pins $clock]
    set macro_pins [macro_clock_pins]
    if {[llength $registers] == 0} {
        error "clock_skew: no register on $clock"
    }

    # Sinks that the port drives straight, with no tree between
    set untreed 0
    set port_net [[[block] findBTerm $clock] getNet]
    foreach pin [concat $registers $macro_pins] {
        set iterm [[block] findITerm [get_full_name $pin]]
        if {[$iterm getNet] eq $port_net} {
            incr untreed
        }
    }

    set report [open $path w]
    puts $report "Clock $clock, arrivals of the rising edge in ps"
    puts $report ""
    puts $report [format "%-10s %6s %9s %9s %9s %9s" sinks count first mean last skew]
    set faults {}
    if {$untreed > 0} {
        lappend faults "$untreed sinks hang on the $clock port with no tree"
    }
    set macro_lines {}
    set extreme_lines {}
    foreach corner $::timing_corners {
        set everything {}
        set extremes {}
        puts $report $corner
        foreach {label pins} [list registers $registers macros $macro_pins] {
            set values {}
            foreach pin $pins {
                set arrival [rising_arrival $pin $corner $clock]
                if {$arrival eq {}} {
                    lappend faults "$corner: no arrival of $clock at [get_full_name $pin]"
                } else {
                    lappend values $arrival
                    lappend extremes [list $arrival [get_full_name $pin]]
                }
            }
            if {[llength $values] > 0} {
                puts $report [spread_line $label $values]
                lappend everything {*}$values
            }
        }
        foreach pin $macro_pins {
            set arrival [rising_arrival $pin $corner $clock]
            if {$arrival ne {}} {
                lappend macro_lines [format "%-4s %-44s %9.1f" $corner [get_full_name $pin] $arrival]
            }
        }
        puts $report [spread_line all $everything]
        set extremes [lsort -real -index 0 $extremes]
        foreach item [concat [lrange $extremes 0 4] [lrange $extremes end-4 end]] {
            lappend extreme_lines [format "%-4s %-60s %9.1f" $corner [lindex $item 1] [lindex $item 0]]
        }
        if {[tcl::mathfunc::max {*}$everything] <= 0.0} {
            lappend faults "$corner: $clock is ideal, every arrival is 0"
        }
    }
    puts $report ""
    puts $report "Earliest and latest sinks"
    foreach line $extreme_lines {
        puts $report $line
    }
    puts $report ""
    puts $report "Macro clock pins"
    foreach line $macro_lines {
        puts $report $line
    }
    foreach fault [lrange $faults 0 19] {
        puts $report "FAIL $fault"
    }
    close $report
    if {[llength $faults] > 0} {
        error "clock_skew: [llength $faults] faults, first: [lindex $faults 0]"
    }
}
