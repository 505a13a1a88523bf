# ======================================================================
# monitor_cones.tcl    New and changed register cones into the database
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

set db [ord::get_db]
set removed_cells 0
set old_nets {}

# ----------------------------------------------------------------------
# Edits of the plan
# ----------------------------------------------------------------------

# New registers take the scan twin of their synthesized flop at once;
# their scan pins are joined to the chains after placement.
proc eco_register {name master} {
    regexp {^(\w+?)(_ASAP7_75t_\w+)$} $master -> cell suffix
    if {[dict exists $::scan_flop_map $cell]} {
        set master [dict get $::scan_flop_map $cell]$suffix
    }
    eco_gate $name $master
}

# Names keep brackets escaped in the database, as the netlist reader
# writes those of the slice's own registers, so that a written netlist and
# its parasitics name the new registers alike
proc db_name {name} {
    if {[string first "\\\[" $name] >= 0} {
        return $name
    }
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc eco_gate {name master} {
    set name [db_name $name]
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 801 "no master $master for $name"
    }
    if {[[block] findInst $name] ne "NULL"} {
        utl::error FLW 802 "$name is already in the database"
    }
    mark [odb::dbInst_create [block] $cell $name] eco_new
}

# An existing net that the new logic reads gains one pin only: a new
# buffer that drives all the new loads, so that signed-off paths on that
# net keep their load.
set end_buffers {}

proc end_net {net} {
    set name [$net getName]
    if {[dict exists $::end_buffers $name]} {
        return [dict get $::end_buffers $name]
    }
    set index [dict size $::end_buffers]
    set buffer [odb::dbInst_create [block] [$::db findMaster $::monitor_end_buffer] eco_end_$index]
    mark $buffer eco_new
    set output [odb::dbNet_create [block] eco_end_${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    touch $net
    touch $output
    dict set ::end_buffers $name $output
    return $output
}

proc plan_net {kind args} {
    switch -- $kind {
        net {
            set name [lindex $args 0]
            set net [[block] findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] $name]
            }
        }
        pin {
            lassign $args inst_name pin
            set iterm [[[block] findInst $inst_name] findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [block] [db_name "${inst_name}_$pin"]]
                $iterm connect $net
            }
            set net [end_net $net]
        }
        port {
            set net [end_net [[[block] findBTerm [lindex $args 0]] getNet]]
        }
    }
    touch $net
    return $net
}

proc eco_connect {inst_name pin kind args} {
    set iterm [[[block] findInst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 803 "$inst_name has no pin $pin"
    }
    $iterm connect [plan_net $kind {*}$args]
}

proc eco_rewire {inst_name pin kind args} {
    set iterm [[[block] findInst $inst_name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    lappend ::old_nets [$old getName]
    $iterm connect [plan_net $kind {*}$args]
    touch $old
}

source $::env(MONITOR_PLAN)

# ----------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------

# Gates of the old cones that now drive nothing go, and with them the
# nets that only they read, back to the registers.
set pending $old_nets
set swept {}
while {[llength $pending]} {
    set net [[block] findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [load_count $net] > 0 || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_register $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend pending [$input getName]
                touch $input
            }
        }
        lappend swept [$inst getName]
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set added [new_cells]
set flops 0
foreach inst $added {
    if {[is_register $inst]} {
        incr flops
    }
}
set listing [open $report_dir/${stage}_swept.txt w]
puts $listing [join [lsort $swept] \n]
close $listing

set report [open $report_dir/$stage.txt w]
puts $report [format "%-22s %10d" "cells added" [llength $added]]
puts $report [format "%-22s %10d" "flops added" $flops]
puts $report [format "%-22s %10d" "cells removed" $removed_cells]
puts $report [format "%-22s %10d" "nets touched" [llength [touched_nets]]]
close $report
puts "monitor cones: [llength $added] cells added ($flops flops), $removed_cells removed"

save_stage
