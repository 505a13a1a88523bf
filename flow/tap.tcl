# ======================================================================
# tap.tcl    Rows cut around the macros, then well taps and end caps
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

# The end caps are tap cells too, so a short row piece in a macro
# channel has a tap at each end, where the staggered taps miss it.
tapcell \
    -distance         $tap_distance \
    -tapcell_master   $tap_cell \
    -endcap_master    $tap_cell \
    -halo_width_x     $macro_halo \
    -halo_width_y     $macro_halo

set taps 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        incr taps
    }
}
set report [open $report_dir/2_4_tap.txt w]
puts $report "taps $taps"
puts $report "rows [llength [[block] getRows]]"
close $report

save_stage
