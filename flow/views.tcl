# ======================================================================
# views.tcl    Hand-off views of the routed slice
# ======================================================================

source [file dirname [info script]]/common.tcl

set view     $::env(VIEW)
set view_dir $::env(VIEW_DIR)
set final    $::env(VIEW_DB)

# ----------------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------------

if {$view eq "abstract"} {
    read_views
    read_db $final
    write_abstract_lef -bloat_occupied_layers $view_dir/tssb_slice.lef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $view_dir/tssb_slice.spef
    exit 0
}

# ----------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------

# Each corner is written in a session of its own, since with several
# corners loaded the fast model took the slow clock-to-output delays.
# The SDC has no set_driving_cell, so that no input arc carries the
# driver of this level.
switch -- $view {
    ss { set libs $::env(LIB_FILES) }
    ff { set libs $::env(FAST_LIB_FILES) }
    default { error "views: unknown view $view" }
}
foreach lib [concat $libs $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
read_db $final
read_spef $view_dir/tssb_slice.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_timing_model -library_name tssb_slice_$view -cell_name tssb_slice $view_dir/tssb_slice_$view.lib
report_checks -path_delay min_max -format end > $view_dir/tssb_slice_$view.timing.txt
