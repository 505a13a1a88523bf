# ======================================================================
# monitor_place.tcl    New cells placed among the locked old ones
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

set added [new_cells]

# ----------------------------------------------------------------------
# Starting places
# ----------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to,
# through nets of fewer than 40 pins, new cells at their last estimate.
# The clock and scan pins are left out: both are joined later.
set estimate {}
foreach inst $added {
    dict set estimate $inst {}
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $added {
        set xs 0.0
        set ys 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$net getITermCount] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $estimate $neighbour]} {
                    set place [dict get $estimate $neighbour]
                    if {$place eq {}} {
                        continue
                    }
                } else {
                    set place [location_um $neighbour]
                }
                set xs [expr {$xs + [lindex $place 0]}]
                set ys [expr {$ys + [lindex $place 1]}]
                incr count
            }
        }
        if {$count} {
            dict set estimate $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
        }
    }
}

set unplaced 0
dict for {inst place} $estimate {
    if {$place eq {}} {
        incr unplaced
    }
}
if {$unplaced} {
    utl::error FLW 811 "$unplaced new cells have no placed neighbour"
}

# ----------------------------------------------------------------------
# Room
# ----------------------------------------------------------------------

# Fill and decap cells within reach of a new cell's estimate make room,
# the reach growing until the freed area is three times the new cells'.
set new_area 0.0
foreach inst $added {
    set master [$inst getMaster]
    set new_area [expr {$new_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Fill cells are binned by place, and each keeps its distance to the
# nearest estimate (the larger of the x and y distances)
set bin 4.0
set bins {}
foreach inst [[block] getInsts] {
    if {[is_fill $inst]} {
        lassign [location_um $inst] x y
        dict lappend bins [list [expr {int($x / $bin)}] [expr {int($y / $bin)}]] [list $inst $x $y]
    }
}

set nearest {}
set window [expr {int(ceil($monitor_room_reach / $bin))}]
foreach target [dict values $estimate] {
    lassign $target tx ty
    set bx [expr {int($tx / $bin)}]
    set by [expr {int($ty / $bin)}]
    for {set i [expr {$bx - $window}]} {$i <= $bx + $window} {incr i} {
        for {set j [expr {$by - $window}]} {$j <= $by + $window} {incr j} {
            if {![dict exists $bins [list $i $j]]} {
                continue
            }
            foreach item [dict get $bins [list $i $j]] {
                lassign $item inst x y
                set gap [expr {max(abs($x - $tx), abs($y - $ty))}]
                if {![dict exists $nearest $inst] || [dict get $nearest $inst] > $gap} {
                    dict set nearest $inst $gap
                }
            }
        }
    }
}

set freed {}
set freed_area 0.0
set reach 0.0
foreach item [lsort -real -index 1 [dict get [dict create list [concat {*}[lmap {inst gap} $nearest {list [list $inst $gap]}]]] list]] {
    lassign $item inst gap
    if {$freed_area >= $monitor_room_factor * $new_area && $gap > $reach} {
        break
    }
    lappend freed $inst
    set reach $gap
    set master [$inst getMaster]
    set freed_area [expr {$freed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$freed_area < $monitor_room_factor * $new_area} {
    utl::error FLW 812 [format "only %.1f um2 of fill within reach for %.1f um2 of new cells" $freed_area $new_area]
}

set removed_fill 0
set removed_decap 0
foreach inst $freed {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr removed_decap
    } else {
        incr removed_fill
    }
    odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

foreach inst $added {
    lassign [dict get $estimate $inst] x y
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}
set saved [lock_except $added]
detailed_placement
restore_status $saved
check_placement -verbose -report_file_name $report_dir/${stage}_check_placement.txt

set worst_move 0.0
foreach inst $added {
    set move [distance_um [location_um $inst] [dict get $estimate $inst]]
    set worst_move [expr {max($worst_move, $move)}]
}

set report [open $report_dir/$stage.txt w]
puts $report [format "%-22s %10d" "cells placed" [llength $added]]
puts $report [format "%-22s %10.1f um2" "new cell area" $new_area]
puts $report [format "%-22s %10.1f um" "fill reach" $reach]
puts $report [format "%-22s %10.1f um2" "fill area freed" $freed_area]
puts $report [format "%-22s %10d" "fillers removed" $removed_fill]
puts $report [format "%-22s %10d" "decaps removed" $removed_decap]
puts $report [format "%-22s %10.1f um" "largest move" $worst_move]
close $report

save_stage
