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
