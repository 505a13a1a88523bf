# ======================================================================
# pdn.tcl    Power grid from the M1/M2 rails to the M8/M9 supply straps
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# Strap pitches and widths follow the static drop at the bump feed
# (Specification, section 7). M8 and M9 stand at their widest legal
# width and spacing.
proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer \
        -width   [dict get $settings width] \
        -spacing [dict get $settings spacing] \
        -pitch   [dict get $settings pitch] \
        -offset  [dict get $settings offset]
}

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Their M4 supply stripes run horizontally and meet the vertical M5
# straps, since every macro stands in R0 or MY.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient $macro_orientations -halo [lrepeat 4 $macro_halo]
strap macros M5 $macro_m5_strap
strap macros M6 $macro_m6_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check_power_grid -net VDD -error_file $report_dir/2_5_pdn_vdd.txt
check_power_grid -net VSS -error_file $report_dir/2_5_pdn_vss.txt

save_stage
