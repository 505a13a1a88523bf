# ======================================================================
# leakage_eco.tcl    Vt swaps to higher Vt on the routed layout
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)
update_parasitics $::env(ROUTED_SPEF)

# ----------------------------------------------------------------------
# Twins
# ----------------------------------------------------------------------

proc vt_of {master_name} {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> tag]} {
        return $tag
    }
    return {}
}

proc twin_name {master_name tag} {
    regsub {_(L|R|SL)$} $master_name _$tag twin
    return $twin
}

# The Vt implant layers differ between twins by design, so their
# shapes count by layer type and place.
proc box_text {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        set name via:[[$box getTechVia] getName]
    } elseif {[$layer getType] in {ROUTING CUT}} {
        set name [$layer getName]
    } else {
        set name [$layer getType]
    }
    return [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Size, site, pins with their shapes and obstructions, in a fixed order
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [box_text $box]
            }
        }
        lappend pins [list [$mterm getName] [$mterm getSigType] [$mterm getIoType] [lsort $shapes]]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        lappend obstructions [box_text $box]
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] \
                [lsort -index 0 $pins] [lsort $obstructions]]
}

# ----------------------------------------------------------------------
# Candidates
# ----------------------------------------------------------------------

# Logic cells only: fill, taps, ties and macros have other LEF classes.
# Cells that drive a clock net belong to the tree and stay as built.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
        if {[sta::is_clock [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]} {
            return 1
        }
    }
    return 0
}

set db [ord::get_db]
set candidates {}
set clock_candidates {}
set checked_masters {}
set kept_cells 0

# Every LVT and SLVT master in use must have twins of equal footprint
proc check_twins {master} {
    set tags [dict get {L {R} SL {L R}} [vt_of [$master getName]]]
    foreach tag $tags {
        set name [twin_name [$master getName] $tag]
        set twin [[ord::get_db] findMaster $name]
        if {$twin eq "NULL" || [llength [get_lib_cells */$name]] == 0} {
            utl::error FLW 701 "[$master getName] has no twin $name"
        }
        if {[footprint $master] ne [footprint $twin]} {
            utl::error FLW 702 "[$master getName] and $name differ in size or pin shapes"
        }
    }
}

foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        continue
    }
    if {[vt_of [$master getName]] ni {L SL}} {
        continue
    }
    if {[$inst isDoNotTouch]} {
        incr kept_cells
        continue
    }
    if {![dict exists $checked_masters [$master getName]]} {
        check_twins $master
        dict set checked_masters [$master getName] 1
    }
    if {[drives_clock $inst]} {
        lappend clock_candidates [$inst getName]
    } else {
        lappend candidates [$inst getName]
    }
}
puts "leakage: [llength $candidates] LVT and SLVT logic cells and flip-flops,\
      [llength $clock_candidates] clock tree cells, [dict size $checked_masters] masters\
      with equal twins, $kept_cells dont_touch cells left alone"

# ----------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------

# Swaps may spend slack down to these floors (ps): setup at SS, hold at
# SS and FF. This session reads setup 6 to 8 ps under sign-off (6.4
# against 14.7 ps on the routed layout), so the floors keep a margin
# there too. An endpoint that starts below a floor may not get worse.
set setup_floor           10.0
set hold_floor            5.0

proc endpoint_slacks {delay floor} {
    set slacks {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $floor] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

set start_setup [endpoint_slacks max $setup_floor]
set start_hold  [endpoint_slacks min $hold_floor]

# Slews are held to the kit's 320 ps limit less the flow's repair margin,
# since an RVT driver's slower edge spends the margin that the repair
# left. A pin that starts over it may not be joined by another.
set_max_transition [expr {320.0 * (1.0 - $repair_slew_margin / 100.0)}] [current_design]

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                  + [sta::max_fanout_violation_count]}]
}
set start_limit_violations [limit_violations]

# Places and orientations, compared after the swaps
set start_places {}
foreach inst [[block] getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

report_stage_figures $report_dir/${stage}_before.txt

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

proc instance_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap {name master_name} {
    replace_cell [sta::find_instance $name] $master_name
}

proc pin_instance {pin} {
    return [get_full_name [get_property $pin instance]]
}

# Endpoints that broke a floor, with the instances on their paths
proc broken_paths {} {
    set broken {}
    foreach {delay floor start} [list max $::setup_floor $::start_setup min $::hold_floor $::start_hold] {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $floor] {
            set endpoint [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {[dict exists $start $endpoint] && $slack >= [dict get $start $endpoint] - 0.01} {
                continue
            }
            set names {}
            foreach point [get_property $path points] {
                lappend names [pin_instance [get_property $point pin]]
            }
            lappend broken $names
        }
    }
    return $broken
}

# Instances of the pins over their slew, capacitance or fanout limit,
# with the drivers of their nets
proc limit_instances {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set names {}
    foreach line [split $text \n] {
        if {[llength $line] < 2 || [lindex $line end] ne "(VIOLATED)"} {
            continue
        }
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        lappend names [pin_instance $pin]
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend names [pin_instance $driver]
        }
    }
    return $names
}

# Batch swaps on a broken path; failing that, batch swaps that load
# its nets, whose input capacitance slowed it
proc path_culprits {names batch} {
    set culprits {}
    foreach name $names {
        if {[dict exists $batch $name]} {
            lappend culprits $name
        }
    }
    if {[llength $culprits] > 0} {
        return $culprits
    }
    foreach name [lsort -unique $names] {
        foreach iterm [[[block] findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach load [$net getITerms] {
                set load_name [[$load getInst] getName]
                if {[dict exists $batch $load_name]} {
                    lappend culprits $load_name
                }
            }
        }
    }
    return $culprits
}

# Swaps of the batch are taken back where a path through them broke a
# floor or a limit grew, for a few rounds; then the whole batch.
proc settle_batch {batch_name} {
    upvar $batch_name batch
    set taken_back 0
    for {set round 0} {$round < $::leakage_settle_rounds} {incr round} {
        set broken [broken_paths]
        set limits_grew [expr {[limit_violations] > $::start_limit_violations}]
        if {[llength $broken] == 0 && !$limits_grew} {
            return $taken_back
        }
        set culprits {}
        foreach names $broken {
            foreach name [path_culprits $names $batch] {
                dict set culprits $name 1
            }
        }
        if {$limits_grew} {
            foreach name [limit_instances] {
                if {[dict exists $batch $name]} {
                    dict set culprits $name 1
                }
            }
        }
        if {[dict size $culprits] == 0} {
            break
        }
        foreach name [dict keys $culprits] {
            swap $name [dict get $batch $name]
            dict unset batch $name
            incr taken_back
        }
    }
    if {[llength [broken_paths]] == 0 && [limit_violations] <= $::start_limit_violations} {
        return $taken_back
    }
    dict for {name master_name} $batch {
        swap $name $master_name
        incr taken_back
    }
    set batch {}
    return $taken_back
}

# At TT an SLVT cell leaks about seven times what an LVT cell does and
# eighty times an RVT cell, so SLVT cells take the slack first: to RVT,
# once more where swaps were taken back, then to LVT where RVT is too
# slow. The LVT cells take what is left. Cells nearer the floor than the
# guard (ps) are not tried. Cells on one path share its slack, so a batch
# takes one cell of each slack value and a path gives up its slack a cell
# at a time.
#
# Cells that the functional mode does not time stay as built: scan_en is
# held there, so the slews of its tree and the scan chains' paths are not
# seen in this session.
set leakage_slack_guard   3.0
set leakage_batch         3000
set leakage_settle_rounds 4

set swapped {}
set taken_back 0
set batch_count 0
set untimed {}

proc swap_pass {from to} {
    global candidates swapped taken_back batch_count untimed setup_floor leakage_slack_guard leakage_batch
    set remaining {}
    foreach name $candidates {
        if {[vt_of [[[[block] findInst $name] getMaster] getName]] eq $from} {
            lappend remaining $name
        }
    }
    while {[llength $remaining] > 0} {
        set ranked {}
        foreach name $remaining {
            set slack [instance_slack $name]
            if {$slack > 1e20} {
                dict set untimed $name 1
            } elseif {$slack >= $setup_floor + $leakage_slack_guard} {
                lappend ranked [list $name $slack]
            }
        }
        if {[llength $ranked] == 0} {
            break
        }
        set ranked [lsort -real -decreasing -index 1 $ranked]

        set chosen {}
        set remaining {}
        set slack_values {}
        foreach row $ranked {
            set slack_value [format %.1f [lindex $row 1]]
            if {[llength $chosen] >= $leakage_batch || [dict exists $slack_values $slack_value]} {
                lappend remaining [lindex $row 0]
                continue
            }
            dict set slack_values $slack_value 1
            lappend chosen $row
        }

        set batch {}
        foreach row $chosen {
            set name [lindex $row 0]
            set master_name [[[[block] findInst $name] getMaster] getName]
            dict set batch $name $master_name
            swap $name [twin_name $master_name $to]
        }
        set back [settle_batch batch]
        incr taken_back $back
        incr batch_count
        # A cell keeps its first master in the list, also when swapped again
        set swapped [dict merge $batch $swapped]
        puts [format "leakage: batch %d (%sVT to %sVT), %d cells down to slack %.1f ps, %d kept, %d taken back, setup %.1f ps, hold %.1f ps" \
                  $batch_count $from $to [llength $chosen] [lindex $chosen end 1] [dict size $batch] $back \
                  [worst_slack -max -corner ss] [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]
    }
}


# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A clock cell's swap moves the arrival of every register below it, so
# the tree is swapped a level at a time, where all branches slow alike.
# A level is kept only while the paths keep their floors, no limit is
# added and the spread of register arrivals grows by at most the skew
# allowance (ps) at SS and FF.
set skew_allowance 2.0

proc clock_depth {name} {
    global clock_depths clock_cell_names
    if {[dict exists $clock_depths $name]} {
        return [dict get $clock_depths $name]
    }
    set depth 0
    foreach iterm [[[block] findInst $name] getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set driver_name [[$driver getInst] getName]
            if {[$driver isOutputSignal] && [dict exists $clock_cell_names $driver_name]} {
                set depth [expr {max($depth, [clock_depth $driver_name] + 1)}]
            }
        }
    }
    dict set clock_depths $name $depth
    return $depth
}

proc register_spread {corner} {
    set values {}
    foreach clock {clk_dsp pclk} {
        set arrivals {}
        foreach pin [register_clock_pins $clock] {
            set arrival [rising_arrival $pin $corner $clock]
            if {$arrival ne {}} {
                lappend arrivals $arrival
            }
        }
        lappend values [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    }
    return $values
}

proc spread_grew {start} {
    foreach corner $::timing_corners start_values [dict values $start] {
        foreach now [register_spread $corner] before $start_values {
            if {$now > $before + $::skew_allowance} {
                return 1
            }
        }
    }
    return 0
}

set clock_cell_names {}
set clock_tree_cells {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [drives_clock $inst]} {
        dict set clock_cell_names [$inst getName] 1
    }
}
set clock_depths {}
set levels {}
foreach name $clock_candidates {
    dict lappend levels [clock_depth $name] $name
}

set start_spread {}
foreach corner $timing_corners {
    dict set start_spread $corner [register_spread $corner]
}
set clock_swapped {}
# The clock cells above both ends of a path that broke a floor are taken
# back, for a few rounds; a level that still breaks a floor or widens
# the spread is taken back whole.
proc clock_ancestors {name batch} {
    set found {}
    set pending [list $name]
    set seen {}
    while {[llength $pending] > 0} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [[[block] findInst $current] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$iterm getNet] getITerms] {
                set driver_name [[$driver getInst] getName]
                if {![$driver isOutputSignal] || ![dict exists $::clock_cell_names $driver_name]
                    || [dict exists $seen $driver_name]} {
                    continue
                }
                dict set seen $driver_name 1
                lappend pending $driver_name
                if {[dict exists $batch $driver_name]} {
                    lappend found $driver_name
                }
            }
        }
    }
    return $found
}

foreach depth [lsort -integer [dict keys $levels]] {
    set batch {}
    foreach name [dict get $levels $depth] {
        set master_name [[[[block] findInst $name] getMaster] getName]
        dict set batch $name $master_name
        swap $name [twin_name $master_name R]
    }
    set tried [dict size $batch]
    for {set round 0} {$round < $leakage_settle_rounds} {incr round} {
        set broken [broken_paths]
        if {[llength $broken] == 0} {
            break
        }
        set culprits {}
        foreach names $broken {
            foreach end [list [lindex $names 0] [lindex $names end]] {
                foreach name [clock_ancestors $end $batch] {
                    dict set culprits $name 1
                }
            }
        }
        if {[dict size $culprits] == 0} {
            break
        }
        foreach name [dict keys $culprits] {
            swap $name [dict get $batch $name]
            dict unset batch $name
        }
    }
    set reasons {}
    set broken [broken_paths]
    if {[llength $broken] > 0} {
        lappend reasons "[llength $broken] paths under their floors"
    }
    if {[limit_violations] > $start_limit_violations} {
        lappend reasons "limits"
    }
    if {[spread_grew $start_spread]} {
        lappend reasons "spread [join [lmap corner $timing_corners {join [lmap value [register_spread $corner] {format %.1f $value}] /}] { }] ps"
    }
    if {[llength $reasons] > 0} {
        dict for {name master_name} $batch {
            swap $name $master_name
        }
        set batch {}
    }
    set clock_swapped [dict merge $clock_swapped $batch]
    puts [format "leakage: clock level %d, %d of %d cells kept%s, setup %.1f ps, hold %.1f ps" \
              $depth [dict size $batch] $tried [expr {[llength $reasons] ? " ([join $reasons {, }])" : ""}] \
              [worst_slack -max -corner ss] [expr {min([worst_slack -min -corner ss], [worst_slack -min -corner ff])}]]
}

# ----------------------------------------------------------------------
# Logic cells and flip-flops
# ----------------------------------------------------------------------

foreach {from to} {SL R SL R SL L L R} {
    swap_pass $from $to
}

set end_spread {}
foreach corner $timing_corners {
    dict set end_spread $corner [register_spread $corner]
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

set moved 0
foreach inst [[block] getInsts] {
    set place [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {![dict exists $start_places [$inst getName]] || [dict get $start_places [$inst getName]] ne $place} {
        incr moved
    }
}
if {$moved > 0 || [dict size $start_places] != [llength [[block] getInsts]]} {
    utl::error FLW 703 "$moved instances moved or the instance count changed"
}
if {[llength [broken_paths]] > 0 || [limit_violations] > $start_limit_violations} {
    utl::error FLW 704 "the swaps left a path under its floor or a limit violated"
}

# The reports take Liberty's slew limits again, which are the tighter
# wherever Liberty sets one
set_max_transition 1e6 [current_design]

# Wires are untouched, so the route's parasitics still hold
save_stage
write_verilog $build_dir/$stage.v

set by_swap {}
dict for {name master_name} [dict merge $swapped $clock_swapped] {
    set now [[[[block] findInst $name] getMaster] getName]
    dict incr by_swap "[vt_of $master_name] to [vt_of $now]"
}
set figures [list \
    "cells swapped" [expr {[dict size $swapped] + [dict size $clock_swapped]}] \
    "clock cells swapped" [dict size $clock_swapped] \
    "taken back" $taken_back \
    "batches" $batch_count \
    "candidates" [expr {[llength $candidates] + [llength $clock_candidates]}] \
    "untimed left" [dict size $untimed] \
    "cells moved" $moved \
    "unrouted nets" [count_unrouted_nets]]
foreach key [lsort [dict keys $by_swap]] {
    lappend figures "swapped [string map {SL SLVT L LVT R RVT} $key]" [dict get $by_swap $key]
}
foreach corner $timing_corners {
    lappend figures "spread before $corner" [join [lmap value [dict get $start_spread $corner] {format %.1f $value}] /] \
                    "spread after $corner" [join [lmap value [dict get $end_spread $corner] {format %.1f $value}] /]
}
report_stage_figures $report_dir/$stage.txt $figures
report_worst_paths $report_dir/$stage

set listing [open $report_dir/${stage}_swaps.txt w]
foreach {kind cells} [list logic $swapped clock $clock_swapped] {
    dict for {name master_name} [lsort -stride 2 -index 0 $cells] {
        puts $listing "$name $master_name [[[[block] findInst $name] getMaster] getName] $kind"
    }
}
close $listing
