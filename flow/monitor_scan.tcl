# ======================================================================
# monitor_scan.tcl    New flip-flops stitched into the scan chains
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Chains as built
# ----------------------------------------------------------------------

# A link between members may hold hold buffers and inverters. Only a
# scan output ends a chain: a member whose output also reaches another
# port through a buffer (the dm_* port registers) goes on to its next
# member.
proc next_member {net} {
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
                return [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI")
                || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                return [list inst $inst $net]
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return {}
}

proc scan_out_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
}

# Clock port behind a register, through the tree's buffers and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set source [$driver getInst]
        set input [$source findITerm CLK]
        if {$input eq "NULL"} {
            set input [$source findITerm A]
        }
        if {$input eq "NULL"} {
            return none
        }
        set net [$input getNet]
    }
    return none
}

set clock_dsp_port clk_dsp

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set net [[[block] findBTerm "${scan_in_port}\[$chain\]"] getNet]
    while {1} {
        set next [next_member $net]
        if {$next eq {}} {
            utl::error FLW 831 "chain $chain ends without reaching a scan output"
        }
        lassign $next kind object
        if {$kind eq "port"} {
            break
        }
        lappend members $object
        set net [scan_out_net $object]
    }
    lappend chains $members
}

proc flop_count {members} {
    return [llength [lsearch -all -inline -not -glob [lmap inst $members {$inst getName}] scan_lockup_*]]
}

set lengths [lmap members $chains {flop_count $members}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set spread [expr {$longest - $shortest}]

# ----------------------------------------------------------------------
# Chain of each new flip-flop
# ----------------------------------------------------------------------

# Each new flop joins the chain of its nearest clk_dsp scan flop, or the
# next nearest chain where that one would widen the spread of lengths.
set bin 10.0
set bins {}
set chain_of {}
set chain 0
foreach members $chains {
    foreach inst $members {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[clock_root $inst] ne $clock_dsp_port} {
            continue
        }
        lassign [location_um $inst] x y
        dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $inst $x $y $chain]
        dict set chain_of $inst $chain
    }
    incr chain
}

proc nearest_by_chain {place} {
    lassign $place x y
    set best {}
    for {set ring 0} {$ring < 8 && [dict size $best] < $::scan_chain_count} {incr ring} {
        set bx [expr {int($x / $::bin)}]
        set by [expr {int($y / $::bin)}]
        for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
            for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                if {![dict exists $::bins [list $i $j]]} {
                    continue
                }
                foreach item [dict get $::bins [list $i $j]] {
                    lassign $item inst ix iy chain
                    set gap [expr {hypot($ix - $x, $iy - $y)}]
                    if {![dict exists $best $chain] || [lindex [dict get $best $chain] 0] > $gap} {
                        dict set best $chain [list $gap $inst]
                    }
                }
            }
        }
    }
    return [lsort -real -index 1 [lmap {chain item} $best {list $chain [lindex $item 0] [lindex $item 1]}]]
}

set new_flops {}
foreach inst [new_cells] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend new_flops $inst
    }
}

set added [lrepeat $scan_chain_count {}]
foreach inst $new_flops {
    set choices [nearest_by_chain [location_um $inst]]
    set placed 0
    foreach choice $choices {
        lassign $choice chain gap
        set length [expr {[lindex $lengths $chain] + [llength [lindex $added $chain]] + 1}]
        set others [lmap members $chains extra $added {expr {[flop_count $members] + [llength $extra]}}]
        lset others $chain $length
        if {[tcl::mathfunc::max {*}$others] - [tcl::mathfunc::min {*}$others] <= $spread} {
            lset added $chain [concat [lindex $added $chain] [list $inst]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        set totals [lmap members $chains extra $added {expr {[flop_count $members] + [llength $extra]}}]
        set chain [lsearch -exact $totals [tcl::mathfunc::min {*}$totals]]
        lset added $chain [concat [lindex $added $chain] [list $inst]]
    }
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# A chain's new flops form one run, nearest neighbour first, from the
# new flop nearest the chain, and enter the chain behind that member:
# the member's scan output feeds the run, and the run's last output
# takes over the member's old link.
set enable_pins {}
set report [open $report_dir/$stage.txt w]
puts $report [format "%-6s %8s %8s %8s" chain before added after]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set run [lindex $added $chain]
    set members [lindex $chains $chain]
    puts $report [format "%-6d %8d %8d %8d" $chain [lindex $lengths $chain] [llength $run] \
        [expr {[lindex $lengths $chain] + [llength $run]}]]
    if {[llength $run] == 0} {
        continue
    }

    set anchor {}
    set best 1e9
    foreach inst $run {
        set choices [nearest_by_chain [location_um $inst]]
        lassign [lindex $choices [lsearch -index 0 $choices $chain]] - gap member
        if {$gap ne {} && $gap < $best} {
            set best $gap
            set anchor [list $member $inst]
        }
    }
    lassign $anchor member first

    set ordered [list $first]
    set left [lsearch -all -inline -not -exact $run $first]
    while {[llength $left]} {
        set here [location_um [lindex $ordered end]]
        set next [lindex $left 0]
        foreach inst $left {
            if {[distance_um [location_um $inst] $here] < [distance_um [location_um $next] $here]} {
                set next $inst
            }
        }
        lappend ordered $next
        set left [lsearch -all -inline -not -exact $left $next]
    }

    set link [scan_out_net $member]
    lassign [next_member $link] kind successor successor_net
    if {$kind eq "port"} {
        $successor disconnect
    } else {
        set pin [expr {[string match scan_lockup_* [$successor getName]] ? "D" : "SI"}]
        [$successor findITerm $pin] disconnect
    }
    touch $successor_net

    set previous $successor_net
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        touch $previous
        set output [scan_out_net $inst]
        set previous $output
    }
    if {$kind eq "port"} {
        $successor connect $previous
    } else {
        [$successor findITerm $pin] connect $previous
    }
    touch $previous

    # Scan enable from the nearest old scan flop of the run's anchor
    set enable [[$member findITerm SE] getNet]
    foreach inst $ordered {
        [$inst findITerm SE] connect $enable
    }
    touch $enable
    puts $report [format "       behind %s" [$member getName]]
}
puts $report [format "spread before %d, after %d" $spread \
    [expr {[tcl::mathfunc::max {*}[lmap members $chains extra $added {expr {[flop_count $members] + [llength $extra]}}]]
         - [tcl::mathfunc::min {*}[lmap members $chains extra $added {expr {[flop_count $members] + [llength $extra]}}]]}]]
close $report

foreach inst $new_flops {
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            utl::error FLW 832 "[$inst getName] has no $pin"
        }
    }
}

save_stage
