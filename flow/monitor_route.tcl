# ======================================================================
# monitor_route.tcl    Detailed route of the new and changed nets
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# The router may take up old wires near the new ones to clear its
# violations, and such a detour can cost an old path over 100 ps. Every
# net that has wire is therefore routed first and gives way last. Each
# old net keeps its wire length on record, and one that was routed again
# counts as touched, so that repair and its checks take the paths
# through it.
set old_lengths {}
foreach net [[block] getNets] {
    if {![$net isSpecial] && ![marked $net eco_touched] && [$net getWire] ne "NULL"} {
        dict set old_lengths [$net getName] [[$net getWire] getLength]
    }
}

route_touched $report_dir/${stage}_drc.rpt

# A violation that the router repeats on its own net goes by routing the
# nets around it again, as in the slice's own route
proc marker_boxes {path} {
    set channel [open $path]
    set boxes {}
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    if {[llength $boxes] != [count_markers $path]} {
        utl::error FLW 841 "$path: [count_markers $path] markers but [llength $boxes] boxes read"
    }
    return $boxes
}

set first_markers [count_markers $report_dir/${stage}_drc.rpt]
set repair_rounds 0
foreach reach {1.0 2.0 4.0} {
    if {[count_markers $report_dir/${stage}_drc.rpt] == 0} {
        break
    }
    set near {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set rect [[$net getWire] getBBox]
        foreach box [marker_boxes $report_dir/${stage}_drc.rpt] {
            lassign $box x0 y0 x1 y1
            if {[microns [$rect xMin]] <= $x1 + $reach && [microns [$rect xMax]] >= $x0 - $reach
                && [microns [$rect yMin]] <= $y1 + $reach && [microns [$rect yMax]] >= $y0 - $reach} {
                lappend near $net
                break
            }
        }
    }
    file copy -force $report_dir/${stage}_drc.rpt $report_dir/${stage}_drc_round$repair_rounds.rpt
    foreach net $near {
        touch $net
        odb::dbWire_destroy [$net getWire]
    }
    route_touched $report_dir/${stage}_drc.rpt
    incr repair_rounds
}

set rerouted 0
dict for {name length} $old_lengths {
    set net [[block] findNet $name]
    if {[$net getWire] eq "NULL" || [[$net getWire] getLength] != $length} {
        touch $net
        incr rerouted
    }
}

save_stage

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/$stage.spef
update_parasitics $build_dir/$stage.spef

report_stage_figures $report_dir/$stage.txt [list \
    "nets touched" [llength [touched_nets]] \
    "old nets routed again" $rerouted \
    "first route violations" $first_markers \
    "repair rounds" $repair_rounds \
    "router violations" [count_markers $report_dir/${stage}_drc.rpt] \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
