# ======================================================================
# monitor_final.tcl    Refill and the final layout of the monitor ECO
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

# Decap cells go back first, widest first, and fillers into the rest,
# as in the slice's own route and finish
set before [llength [[block] getInsts]]
filler_placement -prefix FILL_ECO_ [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose -report_file_name $report_dir/${stage}_check_placement.txt

set refilled 0
set decaps 0
foreach inst [[block] getInsts] {
    if {[string match FILL_ECO_* [$inst getName]]} {
        incr refilled
        if {[string match DECAP* [[$inst getMaster] getName]]} {
            incr decaps
        }
    }
}

# Cells that repair made carry its own names: they take the ECO's prefix,
# so that the frozen comparison can tell every new cell from an old one
set renamed 0
foreach inst [new_cells] {
    if {![regexp {^(eco_|u_error_power_monitor_|clkbuf_monitor_|FILL_ECO_)} [$inst getName]]} {
        $inst rename eco_[$inst getName]
        incr renamed
    }
}
set listing [open $report_dir/${stage}_new_cells.txt w]
puts $listing [join [lsort [lmap inst [new_cells] {$inst getName}]] \n]
close $listing

save_stage
write_verilog $build_dir/$stage.v

# Fill carries no signal, so the last extraction still holds
update_parasitics [file rootname $::env(PREVIOUS)].spef
file copy -force [file rootname $::env(PREVIOUS)].spef $build_dir/$stage.spef
report_stage_figures $report_dir/$stage.txt [list \
    "cells added" [llength [new_cells]] \
    "cells renamed" $renamed \
    "fill and decap added" $refilled \
    "decap added" $decaps \
    "unrouted nets" [count_unrouted_nets]]
report_worst_paths $report_dir/$stage
report_clock_spread clk_dsp $report_dir/${stage}_clock_skew.txt
