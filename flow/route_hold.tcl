# ======================================================================
# route_hold.tcl    Hold repair on the extracted wires of the route
# ======================================================================

source [file dirname [info script]]/corners.tcl

# One stage a mode: the functional mode first, then scan shift
set shift [string match *shift* $stage]
load_corner_stage [expr {$shift ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]

# The detailed route is shorter than the global route's estimate, so
# short paths lose hold there: 9 ps at FF on a macro input and 20 ps on a
# scan input in the first route of the two-lane slice on its bump grid.
# Endpoints under the floor get hold buffers on the extracted wires.
update_parasitics [file rootname $::env(PREVIOUS)].spef
report_stage_figures $report_dir/${stage}_before_repair.txt
report_worst_paths $report_dir/${stage}_before_repair

proc worst_hold {} {
    return [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
}

set start_hold [worst_hold]
set added {}
set markers 0

if {$start_hold < $route_hold_floor} {
    # Decap and filler cells hold every free site: they leave for the
    # buffers and come back around them. Every other cell is locked, so
    # that only the new buffers are legalized and no routed pin moves.
    foreach inst [[block] getInsts] {
        if {[string match FILL_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
        if {![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus LOCKED
        }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $route_hold_floor {*}[tool_options "repair_timing -hold"]
    detailed_placement

    # The new buffers and every net on their pins are routed again
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend added $inst
            continue
        }
        $inst setPlacementStatus [dict get $before $name]
    }
    set touched {}
    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental

    filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
    global_connect

    detailed_route -output_drc $report_dir/${stage}_route_drc.rpt -verbose 1
    set markers [count_markers $report_dir/${stage}_route_drc.rpt]
    if {$markers > 0} {
        utl::error FLW 731 "$markers router violations after the hold buffers, see ${stage}_route_drc.rpt"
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
    "hold before repair" [format %.1f $start_hold] \
    "hold buffers" [llength $added] \
    "router violations" $markers \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
