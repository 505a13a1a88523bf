# ======================================================================
# macro_place.tcl    Macros placed from the data flow of the slice
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

set shape   [outline]
set width   [dict get $shape width]
set height  [dict get $shape height]
set notch_x [dict get $shape notch_x]
set notch_y [dict get $shape notch_y]
set margin  $core_margin

# ----------------------------------------------------------------------
# Macros by role and sideband
# ----------------------------------------------------------------------

proc find_macros {role sideband} {
    foreach {name master pattern} $::macro_roles {
        if {$name eq $role} {
            break
        }
    }
    set side_pattern [dict get $::sideband_patterns $sideband]
    set found {}
    foreach inst [macros] {
        set inst_name [$inst getName]
        if {[[$inst getMaster] getName] eq $master
            && [string match $pattern $inst_name]
            && [string match $side_pattern $inst_name]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Lower left corners on the M4 track and row grid (0.432 x 2.16 um), so
# that the pins of R0 and MY copies land on tracks alike. Rounding down
# keeps a macro that is set against the north or east edge inside.
set placed {}
proc put_macro {inst x y orientation} {
    set x [expr {0.432 * floor($x / 0.432)}]
    set y [expr {2.16 * floor($y / 2.16)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend ::placed [list [$inst getName] $x $y $orientation]
}

# ----------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------

# Pad centres of a rail that lie whole inside the L
proc bump_pads {rail} {
    lassign $::bump_first_vdd first_x first_y
    if {$rail eq "VSS"} {
        lassign $::bump_ground_shift shift_x shift_y
        set first_x [expr {$first_x + $shift_x}]
        set first_y [expr {$first_y + $shift_y}]
    }
    set first_x [expr {fmod($first_x, $::bump_pitch)}]
    set first_y [expr {fmod($first_y, $::bump_pitch)}]
    set half [expr {$::bump_pad / 2.0}]
    set pads {}
    for {set x $first_x} {$x + $half <= $::width} {set x [expr {$x + $::bump_pitch}]} {
        for {set y $first_y} {$y + $half <= $::height} {set y [expr {$y + $::bump_pitch}]} {
            if {$x - $half < 0 || $y - $half < 0} {
                continue
            }
            if {$x + $half > $::notch_x && $y + $half > $::notch_y} {
                continue
            }
            lappend pads [list $x $y]
        }
    }
    return $pads
}

# The column of a rail's pads nearest x, among pads between y0 and y1
proc pad_column {rail x y0 y1} {
    set best {}
    foreach pad [bump_pads $rail] {
        lassign $pad pad_x pad_y
        if {$pad_y < $y0 || $pad_y > $y1} {
            continue
        }
        if {$best eq {} || abs($pad_x - $x) < abs($best - $x)} {
            set best $pad_x
        }
    }
    if {$best eq {}} {
        error "macro_place: no $rail pad between y $y0 and $y1"
    }
    return $best
}

# ----------------------------------------------------------------------
# Input buffers
# ----------------------------------------------------------------------

# A pair by the notch edge, under the north edge, pins facing a shared
# channel. East of the pair a strip of rows takes the framers. On the
# bump grid the channel moves west onto the last VDD pad column of the
# north leg, which widens the framers' strip.
set upper_buffer [find_macros input_buffer upper]
set lower_buffer [find_macros input_buffer lower]
lassign [macro_size [lindex $upper_buffer 0]] buffer_w buffer_h

set east_x [expr {$notch_x - $margin - $framer_strip - $buffer_w}]
if {$macro_anchor eq "bumps"} {
    set channel_x [pad_column VDD [expr {$east_x - $macro_channel / 2.0}] $notch_y $height]
    set east_x [expr {$channel_x + $macro_channel / 2.0}]
}
set west_x [expr {$east_x - $macro_channel - $buffer_w}]
set top_y  [expr {$height - $margin - $buffer_h}]
put_macro [lindex $upper_buffer 0] $west_x $top_y MY
put_macro [lindex $lower_buffer 0] $east_x $top_y R0

# ----------------------------------------------------------------------
# Combiner macros
# ----------------------------------------------------------------------

# A 2 x 2 block astride the junction of the legs: the mirror memories
# of both sidebands west of a shared channel, copy A of the coefficients
# and the dispersion tables east of it. Upper above, lower below.
set junction_x [expr {$margin + $junction_x_share * ($notch_x - 2 * $margin)}]
if {$macro_anchor eq "bumps"} {
    set junction_x [pad_column VDD $junction_x 0 $height]
}
set gap_half   [expr {$macro_gap / 2.0}]

lassign [macro_size [lindex [find_macros mirror upper] 0]] regfile_w regfile_h
lassign [macro_size [lindex [find_macros dispersion upper] 0]] table_w table_h

set west_x [expr {$junction_x - $macro_channel / 2.0 - $regfile_w}]
set east_x [expr {$junction_x + $macro_channel / 2.0}]

put_macro [lindex [find_macros mirror upper] 0] $west_x [expr {$notch_y + $gap_half}] MY
put_macro [lindex [find_macros mirror lower] 0] $west_x [expr {$notch_y - $gap_half - $regfile_h}] MY
put_macro [lindex [find_macros coef_a upper] 0] $east_x [expr {$notch_y + $gap_half}] R0
put_macro [lindex [find_macros coef_a lower] 0] $east_x [expr {$notch_y - $gap_half - $regfile_h}] R0
put_macro [lindex [find_macros dispersion upper] 0] $east_x \
    [expr {$notch_y + $gap_half + $regfile_h + $macro_gap}] R0
put_macro [lindex [find_macros dispersion lower] 0] $east_x \
    [expr {$notch_y - $gap_half - $regfile_h - $macro_gap - $table_h}] R0

# ----------------------------------------------------------------------
# Update macros
# ----------------------------------------------------------------------

# Southeast under the notch, against the east and south edges: two
# pairs back to back, each facing its own channel. The input spectra
# stand on the south edge, copy B of the coefficients above them.
lassign [macro_size [lindex [find_macros spectra upper] 0]] spectra_w spectra_h

set column4_x [expr {$width - $margin - $spectra_w}]
set column3_x [expr {$column4_x - $macro_channel - $spectra_w}]
set column2_x [expr {$column3_x - $macro_gap - $spectra_w}]
set column1_x [expr {$column2_x - $macro_channel - $spectra_w}]

# On the bump grid the pairs stand either side of the VDD pad column
# nearest the middle of the corner, a channel of logic as wide as a pin
# channel between them, and the strip that this frees by the east edge
# takes logic.
if {$macro_anchor eq "bumps"} {
    set split_x [pad_column VDD [expr {($notch_x + $width) / 2.0}] 0 $notch_y]
    set column3_x [expr {$split_x + $macro_channel / 2.0}]
    set column4_x [expr {$column3_x + $spectra_w + $macro_channel}]
    set column2_x [expr {$split_x - $macro_channel / 2.0 - $spectra_w}]
    set column1_x [expr {$column2_x - $macro_channel - $spectra_w}]
}
set bottom_y  [expr {$margin + $macro_gap / 2.0}]
set upper_y   [expr {$bottom_y + $spectra_h + $macro_gap}]

lassign [find_macros spectra upper] spectra_u0 spectra_u1
lassign [find_macros spectra lower] spectra_l0 spectra_l1
put_macro $spectra_u0 $column1_x $bottom_y MY
put_macro $spectra_u1 $column2_x $bottom_y R0
put_macro $spectra_l0 $column3_x $bottom_y MY
put_macro $spectra_l1 $column4_x $bottom_y R0
put_macro [lindex [find_macros coef_b upper] 0] $column1_x $upper_y MY
put_macro [lindex [find_macros coef_b lower] 0] $column4_x $upper_y R0

# ----------------------------------------------------------------------
# Checks and report
# ----------------------------------------------------------------------

set unplaced {}
foreach inst [macros] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced] > 0} {
    error "macro_place: no place for $unplaced; check macro_roles and sideband_patterns"
}

# Gaps between macros that are neither abutting nor wide enough for
# rows with taps (14 um after both keep-outs)
set boxes {}
foreach inst [macros] {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
                        [microns [$box xMax]] [microns [$box yMax]]]
}
set narrow {}
set least_gap [expr {14.0 + 2 * $macro_halo}]
foreach a $boxes {
    foreach b $boxes {
        lassign $a name_a ax0 ay0 ax1 ay1
        lassign $b name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] >= 0} {
            continue
        }
        set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$dx < 0 && $dy < 0} {
            error "macro_place: $name_a overlaps $name_b"
        }
        set gap [expr {max($dx, $dy)}]
        set side_by_side [expr {$dx > 0 && $dy < 0 || $dy > 0 && $dx < 0}]
        if {$side_by_side && $gap > 2 * $macro_halo && $gap < $least_gap && $dx > $dy} {
            lappend narrow [format "%s %s %.2f" $name_a $name_b $gap]
        }
    }
}

set report [open $report_dir/2_3_macros.txt w]
foreach line $placed {
    puts $report [format "%-40s %9.3f %9.3f %s" {*}$line]
}
foreach line $narrow {
    puts $report "narrow channel: $line"
}
close $report

save_stage
