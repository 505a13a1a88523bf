# ======================================================================
# floorplan.tcl    L-shaped die and core, rows, tracks and the notch
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

# ----------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------

# Flops count at the size of their scan twins, which replace them in
# the next stage.
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_\w+)$} $name -> drive suffix]} {
        set master [$db findMaster SDFH$drive$suffix]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set tap_master [$db findMaster $tap_cell]
set tap_area   [expr {[microns [$tap_master getWidth]] * [microns [$tap_master getHeight]]}]

proc core_area {width height} {
    set margin  $::core_margin
    set notch_x [expr {$width * (1.0 - $::notch_width_share)}]
    set notch_y [expr {$height * (1.0 - $::notch_height_share)}]
    return [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin)
                  + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
}

proc tap_estimate {width height} {
    set rows [expr {$height / $::row_height}]
    set per_row [expr {0.8 * $width / (2.0 * $::tap_distance) + 2}]
    return [expr {$rows * $per_row * $::tap_area}]
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Height in steps of two rows keeps the notch on a row edge, and width
# in steps of 0.27 um keeps its inner edge on the site grid.
if {[llength $die_corners] == 0} {
    set height 20.0
    while 1 {
        set width [expr {$outline_aspect * $height}]
        set placed [expr {$cell_area + $macro_area + [tap_estimate $width $height]}]
        if {$placed / [core_area $width $height] <= $target_utilization} {
            break
        }
        set height [expr {$height + 0.54}]
    }
    set die_height [expr {0.54 * round($height / 0.54)}]
    set die_width  [expr {0.27 * round($outline_aspect * $die_height / 0.27)}]
    set notch_x [expr {$die_width * (1.0 - $notch_width_share)}]
    set notch_y [expr {$die_height * (1.0 - $notch_height_share)}]
    set margin  $core_margin
    set die_corners [list \
        0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
    set core_corners [list \
        $margin $margin \
        [expr {$die_width - $margin}] $margin \
        [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
        [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
        $margin [expr {$die_height - $margin}]]
    puts "Sized outline, to be fixed in the settings:"
    puts "  die_corners  [lmap value $die_corners {format %.3f $value}]"
    puts "  core_corners [lmap value $core_corners {format %.3f $value}]"
}

set die_width  [lindex $die_corners 2]
set die_height [lindex $die_corners end]
set notch_x    [lindex $die_corners 6]
set notch_y    [lindex $die_corners 7]
set die_polygon  $die_corners
set core_polygon $core_corners

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------

# The rows stop at the core polygon. The polygon die blocks the notch on
# every layer, flush with its edges, with reserved obstructions that the
# DEF leaves out. On the pin layer that block touches the end of every
# field pin, and the router marks a short and an end-of-line spacing at
# each, so it is removed there. The notch's own blockage on that layer
# stands off the inner edge by one spacing and stays flush with the lower
# edge, which has no pins, to keep wires inside the die. On the other
# layers it repeats the reserved block, so that the DEF shows it.
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$obstruction isSystemReserved] && [[$box getTechLayer] getName] eq $pin_layer_horizontal} {
        odb::dbObstruction_destroy $obstruction
    }
}

set notch_box [list $notch_x $notch_y $die_width $die_height]
set pin_keep_out_box [list [expr {$notch_x + $notch_spacing}] $notch_y $die_width $die_height]
foreach layer $all_layers {
    if {$layer eq $pin_layer_horizontal} {
        create_obstruction -region $pin_keep_out_box -layer $layer
    } else {
        create_obstruction -region $notch_box -layer $layer
    }
}
create_blockage -region $notch_box

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set core_l [core_area $die_width $die_height]
set placed [expr {$cell_area + $macro_area + [tap_estimate $die_width $die_height]}]
set report [open $report_dir/2_1_floorplan.txt w]
puts $report "die_polygon  [lmap value $die_polygon {format %.3f $value}]"
puts $report "core_polygon [lmap value $core_polygon {format %.3f $value}]"
puts $report [format "cell_area_um2 %.1f (scan flops counted)" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_l_area_um2 %.1f" $core_l]
puts $report [format "utilization_pct %.1f (cells, estimated taps and macros)" [expr {100.0 * $placed / $core_l}]]
puts $report "rows [llength [[block] getRows]]"
close $report

save_stage
