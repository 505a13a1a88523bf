# ======================================================================
# monitor_repair.tcl    Setup and hold repair around the changed nets
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl

# One stage a mode: the functional mode first, then scan shift
set shift [string match *shift* $stage]
load_corner_stage [expr {$shift ? $::env(FLOW_SHIFT_SDC) : $::env(FLOW_SDC)}]
update_parasitics [file rootname $::env(PREVIOUS)].spef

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
    set result {}
    set setup [find_timing_paths -path_delay max -through $pins -corner ss -group_path_count 1]
    lappend result [expr {[llength $setup] ? [$setup slack] * 1e12 : "none"}]
    foreach corner $::timing_corners {
        set hold [find_timing_paths -path_delay min -through $pins -corner $corner -group_path_count 1]
        lappend result [expr {[llength $hold] ? [$hold slack] * 1e12 : "none"}]
    }
    return $result
}

report_stage_figures $report_dir/${stage}_before_repair.txt [list \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /]]
report_worst_paths $report_dir/${stage}_before_repair

lassign [touched_slacks] start_setup start_hold_ss start_hold_ff
set start_hold [expr {min($start_hold_ss, $start_hold_ff)}]
set added {}
set markers 0

# Repair may resize and buffer only what the ECO made: every old cell
# and every untouched net is left as signed off.
if {$start_hold < $route_hold_floor || (!$shift && $start_setup < $monitor_setup_floor)} {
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
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] 1
    }
    global_route -start_incremental
    if {!$shift && $start_setup < $monitor_setup_floor} {
        repair_timing -setup -setup_margin $monitor_setup_floor
    }
    if {$start_hold < $route_hold_floor} {
        repair_timing -hold -hold_margin $route_hold_floor {*}[tool_options "repair_timing -hold"]
    }

    foreach inst [[block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            mark $inst eco_new
            lappend added $inst
        }
    }
    set saved [lock_except [new_cells]]
    detailed_placement
    restore_status $saved

    foreach inst [new_cells] {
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

    detailed_route -output_drc $report_dir/${stage}_drc.rpt -verbose 1
    set markers [count_markers $report_dir/${stage}_drc.rpt]
    if {$markers > 0} {
        utl::error FLW 851 "$markers router violations after repair, see ${stage}_drc.rpt"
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
    "setup before repair" [format %.1f $start_setup] \
    "hold before repair" [format %.1f $start_hold] \
    "repair cells" [llength $added] \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /] \
    "router violations" $markers \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
