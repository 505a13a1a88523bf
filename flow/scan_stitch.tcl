# ======================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ======================================================================

# Sourced by the global placement stage once cells have places.

set db [ord::get_db]

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create [block] $name]
        $iterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

# Synthesis drives a tied-low output through a buffer. The old net
# keeps the port's name, so the buffer and tie cell are removed with it
# or a written netlist gives the port a second driver.
proc remove_tie_off {net} {
    while {$net ne "NULL" && [$net getITermCount] <= 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
            return
        }
        set next NULL
        set input [$inst findITerm A]
        if {$input ne "NULL"} {
            set next [$input getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return none
        }
    }
    return none
}

# A first synchronizer stage reads a register of another clock or an
# input port, through buffers and inverters alone; no chain may end on
# one. The inverter comes from the flops' inverted outputs.
proc is_first_stage {inst root} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set source [$driver getInst]
        set clock_pin [$source findITerm CLK]
        if {$clock_pin ne "NULL"} {
            return [expr {[clock_root $clock_pin] ne $root}]
        }
        if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# A chain end also drives a port or a lockup latch, so a first stage
# is moved one place up until a plain flop ends the group.
proc safe_end {members root} {
    set guard 0
    while {[llength $members] > 1 && [is_first_stage [lindex $members end] $root]} {
        set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
        if {[incr guard] > 64} {
            break
        }
    }
    return $members
}

# ----------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------

set flops_by_clock {}
foreach inst [[block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops_by_clock [clock_root [$inst findITerm CLK]] $inst
    }
}
set main_clock {}
set main_count 0
dict for {root insts} $flops_by_clock {
    if {[llength $insts] > $main_count} {
        set main_clock $root
        set main_count [llength $insts]
    }
}

# ----------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------

# Bands 10 um high, walked east and west in turn, so that neighbours in
# a chain are neighbours on the die.
proc location_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int([microns $y] / 10.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set main_flops [location_order [dict get $flops_by_clock $main_clock]]
set total [llength $main_flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    lappend chains [safe_end [lrange $main_flops $first $last] $main_clock]
}

# ----------------------------------------------------------------------
# Other clocks at the head of chain 0, behind a lockup latch
# ----------------------------------------------------------------------

set head {}
set lockups {}
dict for {root insts} $flops_by_clock {
    if {$root eq $main_clock} {
        continue
    }
    set ordered [safe_end [location_order $insts] $root]
    set head [concat $head $ordered]
    set latch [odb::dbInst_create [block] [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup_$root]
    [$latch findITerm CLK] connect [[[lindex $ordered 0] findITerm CLK] getNet]
    lappend head $latch
    lappend lockups $latch
}
lset chains 0 [concat $head [lindex $chains 0]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

proc scan_input {inst} {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm D]
    }
    return $pin
}

proc scan_output {inst} {
    set pin [$inst findITerm QN]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm Q]
    }
    return $pin
}

set chain 0
foreach members $chains {
    set previous [port_net "${scan_in_port}\[$chain\]"]
    foreach inst $members {
        [scan_input $inst] connect $previous
        set previous [net_of [scan_output $inst]]
    }

    # The scan output port leaves its tie-off for the chain's last flop
    set out_port [[block] findBTerm "${scan_out_port}\[$chain\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_tie_off $old_net
    }
    $out_port connect $previous
    incr chain
}

# Lockup latches sit beside the last flop of their clock
foreach latch $lockups {
    set input_net [[$latch findITerm D] getNet]
    set driver [[driver_of $input_net] getInst]
    $latch setLocation {*}[$driver getLocation]
    $latch setPlacementStatus PLACED
}

set report [open $report_dir/3_1_scan_chains.txt w]
set chain 0
foreach members $chains {
    puts $report "chain $chain length [llength $members]"
    incr chain
}
dict for {root insts} $flops_by_clock {
    puts $report "clock $root flops [llength $insts]"
}
close $report
