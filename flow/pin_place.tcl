# ======================================================================
# pin_place.tcl    Ports on the sides that the data flow asks for
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

set shape   [outline]
set width   [dict get $shape width]
set height  [dict get $shape height]
set notch_x [dict get $shape notch_x]
set notch_y [dict get $shape notch_y]

proc port_names {pattern} {
    set names {}
    foreach bterm [[block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names $name
        }
    }
    return [lsort -dictionary $names]
}

proc pin_y {name} {
    set box [[[block] findBTerm $name] getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------
# Field inputs on the notch's inner edge
# ----------------------------------------------------------------------

# Each pin reaches from the edge into the die on M4, so it lies on the
# boundary of the L and inside it. Upper pins take the upper half of
# the edge, lower pins the lower half, both spread over the middle.
set track_pitch  0.048
set track_offset 0.012
set edge_low     [expr {$notch_y + 0.1 * ($height - $notch_y)}]
set edge_high    [expr {$height - 0.1 * ($height - $notch_y)}]
set field_pins   [concat [port_names fe_upper_*] [port_names fe_lower_*]]
set step         [expr {($edge_high - $edge_low) / [llength $field_pins]}]
set step         [expr {$track_pitch * max(2, floor($step / $track_pitch))}]

set y [expr {$edge_high}]
foreach name $field_pins {
    set y_track [expr {$track_offset + $track_pitch * round(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer $pin_layer_horizontal \
        -location [list [expr {$notch_x - $pin_depth / 2.0}] $y_track] \
        -pin_size [list $pin_depth 0.024]
    set y [expr {$y - $step}]
}

# Sign-off reads the notch as one wide block flush with the die edge, so
# a wire that ends beside it keeps the wide spacing (72 nm on M4). The
# pin layer's blockage stands off the edge for the pins' sake, so between
# the pins it is brought flush again, leaving each pin a gap in which its
# own wire keeps that spacing.
set pin_gap   0.084
set edge_ends [list $notch_y]
foreach pin_y [lsort -real [lmap name $field_pins {pin_y $name}]] {
    lappend edge_ends [expr {$pin_y - $pin_gap}] [expr {$pin_y + $pin_gap}]
}
lappend edge_ends $height
foreach {low high} $edge_ends {
    if {$high > $low} {
        create_obstruction -region [list $notch_x $low $width $high] -layer $pin_layer_horizontal
    }
}

# ----------------------------------------------------------------------
# Outputs on the west edge, APB, clocks, resets and scan on the south
# ----------------------------------------------------------------------

set upper_outputs [port_names dm_upper_*]
set lower_outputs [port_names dm_lower_*]
set_io_pin_constraint -pin_names $upper_outputs -region left:[format %.3f $notch_y]-[format %.3f $height]
set_io_pin_constraint -pin_names $lower_outputs -region left:0-[format %.3f $notch_y]

# The clock enters under the middle of the L, where its trunk starts.
set clock_x [expr {0.425 * $width}]
place_pin -pin_name clk_dsp -layer $pin_layer_vertical \
    -location [list [expr {0.012 + 0.048 * round(($clock_x - 0.012) / 0.048)}] 0.15] \
    -pin_size [list 0.024 $pin_depth]

set south_pins {}
foreach pattern {apb_* pclk dsp_rst_n presetn scan_*} {
    set south_pins [concat $south_pins [port_names $pattern]]
}
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins \
    -hor_layers $pin_layer_horizontal \
    -ver_layers $pin_layer_vertical \
    -exclude top:* \
    -exclude right:* \
    -corner_avoidance 5

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $report_dir/2_6_pins.txt w]
foreach bterm [[block] getBTerms] {
    set box [$bterm getBBox]
    puts $report [format "%-20s %9.3f %9.3f" [$bterm getName] \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $report

save_stage
