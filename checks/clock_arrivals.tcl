# ======================================================================
# clock_arrivals.tcl    SS clock arrival at every sequential clock pin
# ======================================================================

source [file normalize [file dirname [info script]]/../flow/corners.tcl]
load_corner_stage $::env(FLOW_SDC)
update_parasitics $::env(CLOCK_SPEF)

# Cells that the monitor ECO added carry this mark; an older database has none
proc is_new {inst} {
    return [expr {[odb::dbIntProperty_find $inst eco_new] ne "NULL"}]
}

proc sink_kind {inst} {
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    foreach out [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[sta::is_clock $out]} {
            return gate
        }
    }
    return register
}

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Registers come by clock; a macro is listed there by one clock pin only,
# so every clock pin of the macros is taken from the library instead.
set corner ss
set clocks [lsort [lmap item [all_clocks] {get_name $item}]]
set sinks {}
foreach clock $clocks {
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[block] findInst [get_full_name [$pin instance]]]
        if {![[$inst getMaster] isBlock]} {
            lappend sinks [list $clock $pin $inst]
        }
    }
}
foreach pin [macro_clock_pins] {
    set inst [[block] findInst [get_full_name [$pin instance]]]
    set owner [lindex $clocks 0]
    foreach clock $clocks {
        if {[rising_arrival $pin $corner $clock] ne {}} {
            set owner $clock
            break
        }
    }
    lappend sinks [list $owner $pin $inst]
}

set out [open $::env(ARRIVALS) w]
puts $out [format "%-8s %-8s %-3s %10s  %s" clock kind new arrival_ps pin]
set missing 0
foreach sink $sinks {
    lassign $sink clock pin inst
    set arrival [rising_arrival $pin $corner $clock]
    if {$arrival eq {}} {
        set arrival none
        incr missing
    } else {
        set arrival [format %.3f $arrival]
    }
    puts $out [format "%-8s %-8s %-3s %10s  %s" $clock [sink_kind $inst] \
        [expr {[is_new $inst] ? "yes" : "no"}] $arrival [get_full_name $pin]]
}
close $out
puts "clock arrivals: [llength $sinks] pins, $missing without an arrival, in $::env(ARRIVALS)"
