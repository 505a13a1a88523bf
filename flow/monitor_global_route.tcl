# ======================================================================
# monitor_global_route.tcl    Global route and repair of the touched nets
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

set db [ord::get_db]

# ----------------------------------------------------------------------
# RVT first
# ----------------------------------------------------------------------

# New logic cells and flops start as RVT and go faster only where repair
# asks for it. The leaf buffers keep the tree's master, so that the new
# leaves see the old ones' insertion delay.
set to_rvt 0
foreach inst [new_cells] {
    set name [[$inst getMaster] getName]
    if {[string match clkbuf_monitor_* [$inst getName]]} {
        continue
    }
    if {[regsub {_ASAP7_75t_(L|SL)$} $name _ASAP7_75t_R twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr to_rvt
        }
    }
}

# ----------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------

# The router's incremental mode follows the changes of its own session,
# so each touched net loses its wire and has one pin taken off and put
# back inside it.
global_route -start_incremental
set nets [touched_nets]
foreach net $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
        $iterm disconnect
        $iterm connect $net
    }
}
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# ----------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------

# Setup and hold of every touched path are repaired here, ahead of the
# detailed route, so that the router meets the final cells once.
update_parasitics global_routing
report_stage_figures $report_dir/${stage}_before_repair.txt [list \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /]]
report_worst_paths $report_dir/${stage}_before_repair
lassign [touched_slacks] start_setup start_hold_ss start_hold_ff
set start_hold [expr {min($start_hold_ss, $start_hold_ff)}]

set added [repair_touched 1 1]
update_parasitics global_routing

save_stage

report_stage_figures $report_dir/$stage.txt [list \
    "cells to rvt" $to_rvt \
    "setup before repair" [format %.1f $start_setup] \
    "hold before repair" [format %.1f $start_hold] \
    "repair cells" [llength $added] \
    "touched setup/hold ss/hold ff" [join [touched_slacks] /] \
    "nets touched" [llength [touched_nets]]]
report_worst_paths $report_dir/$stage
