# ======================================================================
# monitor_common.tcl    Marks and queries of the monitor ECO
# ======================================================================

source [file dirname [file normalize [info script]]]/corners.tcl
source $flow_dir/monitor_settings.tcl

# Cells that the ECO adds and nets whose pins it changes carry a
# property in the database, so that every later stage finds them by
# query and the database alone records the change.
proc mark {object name} {
    if {[odb::dbIntProperty_find $object $name] eq "NULL"} {
        odb::dbIntProperty_create $object $name 1
    }
}

proc marked {object name} {
    return [expr {[odb::dbIntProperty_find $object $name] ne "NULL"}]
}

proc new_cells {} {
    set result {}
    foreach inst [[block] getInsts] {
        if {[marked $inst eco_new]} {
            lappend result $inst
        }
    }
    return $result
}

proc touched_nets {} {
    set result {}
    foreach net [[block] getNets] {
        if {[marked $net eco_touched]} {
            lappend result $net
        }
    }
    return $result
}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        mark $net eco_touched
    }
}

proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master isSequential]}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc location_um {inst} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {[microns $x] + [microns [$master getWidth]] / 2.0}] \
                 [expr {[microns $y] + [microns [$master getHeight]] / 2.0}]]
}

proc distance_um {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Fill and decap cells nearest a place give way to a new cell, twice its
# area, within $monitor_room_reach um
proc free_room {x y master} {
    set need [expr {2.0 * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set near {}
    foreach inst [[block] getInsts] {
        if {[is_fill $inst]} {
            set gap [distance_um [location_um $inst] [list $x $y]]
            if {$gap <= $::monitor_room_reach} {
                lappend near [list $inst $gap]
            }
        }
    }
    set freed 0.0
    foreach item [lsort -real -index 1 $near] {
        if {$freed >= $need} {
            break
        }
        set fill_master [[lindex $item 0] getMaster]
        set freed [expr {$freed + [microns [$fill_master getWidth]] * [microns [$fill_master getHeight]]}]
        odb::dbInst_destroy [lindex $item 0]
    }
    if {$freed < $need} {
        utl::error FLW 814 [format "only %.2f um2 of fill near (%.1f, %.1f)" $freed $x $y]
    }
}

# Every cell but those given is locked around a legalization and gets
# its status back after it
proc lock_except {movable} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set saved {}
    foreach inst [[block] getInsts] {
        if {[dict exists $free $inst]} {
            continue
        }
        dict set saved $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    return $saved
}

proc restore_status {saved} {
    dict for {inst status} $saved {
        $inst setPlacementStatus $status
    }
}

# ----------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------

# Worst setup and hold of every path through a touched net, which holds
# the new cells' pins, the changed registers' inputs, the new leaves and
# their parent node, the scan links and the old cone ends
proc touched_slacks {} {
    set pins {}
    foreach net [touched_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                break
            }
        }
    }
    set result [list [least_slack [find_timing_paths -path_delay max -through $pins -corner ss -group_path_count 1]]]
    foreach corner $::timing_corners {
        lappend result [least_slack [find_timing_paths -path_delay min -through $pins -corner $corner -group_path_count 1]]
    }
    return $result
}

# Worst slack of a list of path ends, one for each path group, in ps
proc least_slack {paths} {
    if {![llength $paths]} {
        return none
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {expr {[$path slack] * 1e12}}]]
}

proc moved_since {before} {
    set moved 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && ![marked $inst eco_new] && [dict get $before $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    return $moved
}

# Repair may resize and buffer only what the ECO made: every old cell and
# every untouched net is left as signed off. Slew and capacitance limits
# come first, since an old driver may now reach a new end buffer. New
# cells are legalized with the others locked, and their nets lose their
# wires and are routed again globally; the cells that repair made are
# returned.
proc repair_touched {setup hold} {
    foreach inst [[block] getInsts] {
        if {![marked $inst eco_new]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [[block] getNets] {
        if {![$net isSpecial] && ![marked $net eco_touched]} {
            $net setDoNotTouch 1
        }
    }

    set before {}
    set masters {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [$inst getLocation]
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    # Old cells are locked as well, because repair moves cells for shorter
    # wires even where they are not to be touched
    set locked [lock_except [new_cells]]
    global_route -start_incremental
    if {$setup} {
        repair_limits
        puts "monitor repair: [moved_since $before] old cells moved by limit repair"
        set effort [tool_options "monitor setup effort"]
        if {[llength $effort]} {
            {*}$effort
        }
        repair_timing -setup -setup_margin $::monitor_setup_floor {*}[tool_options "monitor repair_timing -setup"]
        puts "monitor repair: [moved_since $before] old cells moved by setup repair"
    }
    if {$hold} {
        repair_timing -hold -hold_margin $::route_hold_floor {*}[tool_options "monitor repair_timing -hold"]
        puts "monitor repair: [moved_since $before] old cells moved by hold repair"
    }

    set added {}
    foreach inst [[block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            mark $inst eco_new
            lappend added $inst
        }
    }
    detailed_placement
    restore_status $locked
    puts "monitor repair: [moved_since $before] old cells moved after legalization"

    # Only the nets of added, resized or moved cells lose their wires, so
    # that the route after repair leaves the rest of the ECO's wiring and
    # the old wires beside it as they were
    foreach inst [new_cells] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [dict get $before $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                touch $net
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -end_incremental

    foreach inst [[block] getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [[block] getNets] {
        $net setDoNotTouch 0
    }

    set moved [moved_since $before]
    if {$moved} {
        utl::error FLW 852 "repair moved $moved old cells"
    }
    return $added
}

# ----------------------------------------------------------------------
# Detailed route of the nets without wire
# ----------------------------------------------------------------------

# Nets that have wire are handed to the router as the ones that give
# way last, where the tool options name a way to do so
proc route_touched {drc_report} {
    set wired {}
    foreach net [[block] getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            lappend wired [$net getName]
        }
    }
    set option [tool_options "monitor detailed_route nets kept"]
    if {[llength $option]} {
        detailed_route -output_drc $drc_report -verbose 1 {*}$option $wired
    } else {
        detailed_route -output_drc $drc_report -verbose 1
    }
}
