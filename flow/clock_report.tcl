# ======================================================================
# clock_report.tcl    Clock skew report of one stage
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

# A routed stage is timed on its extracted parasitics
if {$::env(CLOCK_SPEF) ne ""} {
    update_parasitics $::env(CLOCK_SPEF)
} else {
    update_parasitics placement
}
report_clock_spread clk_dsp $report_dir/clock_skew.txt
