# ======================================================================
# synth.tcl    Synthesis of the slice to ASAP7 SS cells
# ======================================================================

set out_dir $::env(SYNTH_OUT_DIR)
set top     $::env(DESIGN_TOP)
file mkdir $out_dir

set_thread_count $::env(FLOW_THREADS)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# The first Liberty file sets the time unit (ps), so the macros' views,
# which are in ns, come last.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
    read_liberty $lib
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------

# Keep every register of the RTL, stored in its own polarity, so that
# the RTL equivalence and register checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Vt mix: a higher price on the leakiest twin holds SLVT under its share
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

set rtl_options [list -top $top -parameter LANES=$::env(DESIGN_LANES)]
foreach dir $::env(DESIGN_INC) {
    lappend rtl_options -include $dir
}
foreach define $::env(DESIGN_DEFINES) {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$::env(DESIGN_FILES)

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------

# Inner stages guide the equivalence proof and leave the netlist as it is
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results                > $out_dir/results.txt
report_cell_usage -flat       > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20  > $out_dir/paths.txt
report_memories               > $out_dir/memories.txt

write_netlist $out_dir/$top.v
