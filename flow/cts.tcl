# ======================================================================
# cts.tcl    Clock trunk, clock trees and macro clock pins
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC) 0

set dsp_port [[block] findBTerm clk_dsp]
set dsp_net  [$dsp_port getNet]

# ----------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------

# The tree builder would give the 24 macro clock pins a tree of their
# own, clocked well ahead of the registers. They are taken off here and
# hung on the register tree once it stands.
set macro_clock_pins {}
foreach inst [macros] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $dsp_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}

# ----------------------------------------------------------------------
# Trunk from the south pin to the middle of the L
# ----------------------------------------------------------------------

# Centroid of the L-shaped core
set area 0.0
set centroid_x 0.0
set centroid_y 0.0
set count [expr {[llength $core_corners] / 2}]
for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $core_corners [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $core_corners [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    set cross [expr {$x0 * $y1 - $x1 * $y0}]
    set area [expr {$area + $cross / 2.0}]
    set centroid_x [expr {$centroid_x + ($x0 + $x1) * $cross / 6.0}]
    set centroid_y [expr {$centroid_y + ($y0 + $y1) * $cross / 6.0}]
}
set centroid_x [expr {$centroid_x / $area}]
set centroid_y [expr {$centroid_y / $area}]

set pin_box [$dsp_port getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$pin_box yMax]]

set db [ord::get_db]
set trunk_master [$db findMaster $trunk_buffer]

# A buffer at x, y in database units, between its input net and a new
# clock net
proc clock_buffer {name master x y input_net} {
    set inst [odb::dbInst_create [block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create [block] ${name}_out]
    $output_net setSigType CLOCK
    [$inst findITerm Y] connect $output_net
    return $output_net
}

# Every sink moves from the port net to the tap at the centroid. The
# trunk is dont_touch, so that the tree builder keeps it where it stands
# and builds below the tap.
set sinks [$dsp_net getITerms]
set trunk_net [clock_buffer clk_dsp_trunk_root $trunk_master \
                   [dbu $pin_x] [dbu [expr {$pin_y + $trunk_pin_offset}]] $dsp_net]
set tap_net   [clock_buffer clk_dsp_trunk_tap $trunk_master \
                   [dbu $centroid_x] [dbu $centroid_y] $trunk_net]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $tap_net
}
set_dont_touch [get_cells {clk_dsp_trunk_root clk_dsp_trunk_tap}]
set_dont_touch [get_nets {clk_dsp clk_dsp_trunk_root_out}]

create_ndr -name clock_trunk -width *2 -spacing *2
assign_ndr -ndr clock_trunk -net clk_dsp_trunk_root_out

# ----------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $sink_cluster_size \
    -sink_clustering_max_diameter $sink_cluster_diameter \
    {*}[tool_options clock_tree_synthesis]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------
# Scan enables of the clock gates
# ----------------------------------------------------------------------

# The tree builder moves each clock gate to its registers, away from the
# scan_en tree that placement built (318 ps of slew at an SE pin against
# 320). Each gate's SE pin gets a buffer of its own beside the scan_en
# driver, which then drives the long wire. The net is constant in both
# modes, so repair would take the buffer out again. New names keep to
# letters, digits and underscores: a bracket of a generate index came
# out of the database as an escaped underscore, which a SPEF reader
# refuses.
set gate_buffers {}
foreach inst [[block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    lassign [[[driver_of [$enable getNet]] getInst] getLocation] x y
    set name [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_scan_enable
    insert_buffer -load_pins [list [$inst getName]/SE] -buffer_cell $gate_enable_buffer \
        -location [list [microns $x] [microns $y]] -buffer_name $name -net_name ${name}_net
    lappend gate_buffers [[driver_of [$enable getNet]] getInst]
}
foreach buffer $gate_buffers {
    set_dont_touch [get_cells [$buffer getName]]
}

# ----------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------

# Leaf buffers of the ungated clk_dsp tree, below the tap and through
# buffers only
set leaf_buffers {}
set pending [list [[block] findNet clk_dsp_trunk_tap_out]]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match SDFH* $master]} {
            incr registers
        }
    }
    if {$registers > 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend leaf_buffers [$iterm getInst]
            }
        }
    }
}

# Each macro gets a branch of two buffers, as deep as a register branch:
# the first stands beside the parent of the leaf buffer nearest to the
# macro and is fed from the same net, the second stands at the macro and
# drives its clock pins (25 fF each). The tree above sees one more input
# pin, and no wire to the macro. The first has a small input (a BUFx8
# takes 0.8 fF, a BUFx12f 2.3 fF), because the lead below hangs it on
# the upper nets of the tree, where a BUFx12f at each of several macros
# made the registers below them up to 18 ps late.
set branch_master [$db findMaster $macro_branch_buffer]
set macro_master  [$db findMaster $macro_clock_buffer]
set pins_by_macro {}
foreach iterm $macro_clock_pins {
    dict lappend pins_by_macro [[$iterm getInst] getName] $iterm
}

set hang_report [open $report_dir/4_1_macro_clocks.txt w]
puts $hang_report [format "%-36s %-40s %9s" macro feed distance_um]
dict for {name iterms} $pins_by_macro {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $iterms]}]
    set pin_y [expr {$sum_y / [llength $iterms]}]

    set nearest {}
    set nearest_distance inf
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set parent [[driver_of [[$nearest findITerm A] getNet]] getInst]
    set feed [[$parent findITerm A] getNet]

    set stem [regsub -all {[^A-Za-z0-9_]} $name _]_clock
    lassign [$parent getLocation] x y
    set branch_net [clock_buffer ${stem}_branch $branch_master $x $y $feed]
    set macro_net  [clock_buffer $stem $macro_master $pin_x $pin_y $branch_net]
    foreach iterm $iterms {
        $iterm connect $macro_net
    }
    puts $hang_report [format "%-36s %-40s %9.1f" $name [$feed getName] [microns $nearest_distance]]
}
close $hang_report

detailed_placement

# ----------------------------------------------------------------------
# pclk delayed to the clk_dsp insertion delay
# ----------------------------------------------------------------------

# Scan shift times pclk and clk_dsp together, and the APB fields cross
# between them on D pins, whose hold checks stay on while scan_en is high.
# A chain of buffers at the pclk port brings its registers to the mean
# clk_dsp arrival at SS, so that only OCV is left for hold repair there.
set ::clock_tree_built 1
update_parasitics placement
set dsp_mean [mean_register_arrival clk_dsp ss]

set pclk_port [[block] findBTerm pclk]
set pclk_box  [$pclk_port getBBox]
set delay_master [$db findMaster $pclk_delay_buffer]
set pclk_mean [mean_register_arrival pclk ss]
set delay_report [open $report_dir/4_1_pclk_delay.txt w]
puts $delay_report [format "mean clk_dsp arrival at SS %.1f ps" $dsp_mean]
puts $delay_report [format "%-6s %12s" buffers pclk_mean_ps]
puts $delay_report [format "%-6d %12.1f" 0 $pclk_mean]
for {set count 1} {$count <= $pclk_delay_limit && $pclk_mean < $dsp_mean - $pclk_delay_tolerance} {incr count} {
    set port_net [$pclk_port getNet]
    set loads [$port_net getITerms]
    set x [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]
    set y [expr {[$pclk_box yMax] + [dbu [expr {$trunk_pin_offset + $count * $row_height}]]}]
    set delayed_net [clock_buffer pclk_delay_$count $delay_master $x $y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed_net
    }
    estimate_parasitics -placement
    set pclk_mean [mean_register_arrival pclk ss]
    puts $delay_report [format "%-6d %12.1f" $count $pclk_mean]
}
close $delay_report

detailed_placement

# ----------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------

# Placement stitched the chains by location before the tree stood, so
# most links join flops on different leaf nets, whose clocks differ by
# up to 35 ps of skew and derate at FF against a link of one clock to
# output. Within each chain, the flops between the first and the last
# clk_dsp flop are taken leaf net by leaf net, in the order in which the
# chain first meets each net, nearest first within a net. Only the links
# between leaf nets are then left for hold repair. Buffers and inverters
# that repair had put on a link, and that drive nothing afterwards, go.

# Next chain member behind a net, through buffers and inverters
proc next_scan_member {net link_cells} {
    upvar $link_cells cells
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return $inst
            }
            if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)} $master]} {
                lappend cells $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return NULL
}

proc scan_output_net {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "cts: $inst has no scan output"
}

proc scan_input_pin {inst} {
    set iterm [$inst findITerm SI]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm D]
    }
    return $iterm
}

proc leaf_net {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

set link_cells {}
set order_report [open $report_dir/4_1_scan_order.txt w]
puts $order_report [format "%-6s %8s %14s %14s" chain flops leaf_links_was leaf_links_now]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members {}
    set net [[[block] findBTerm "${scan_in_port}\[$chain\]"] getNet]
    while {[set member [next_scan_member $net link_cells]] ne "NULL"} {
        lappend members $member
        set net [scan_output_net $member]
    }

    # Head and tail stay: the pclk flops and the lockup latch of chain
    # 0, the first clk_dsp flop, and the last flop, which the stitch
    # picked to end the chain
    set first 0
    for {set i 0} {$i < [llength $members]} {incr i} {
        if {[string match scan_lockup_* [[lindex $members $i] getName]]} {
            set first [expr {$i + 1}]
        }
    }
    set head [lrange $members 0 $first]
    set middle [lrange $members [expr {$first + 1}] end-1]
    set tail [lindex $members end]

    set groups {}
    foreach inst $middle {
        dict lappend groups [leaf_net $inst] $inst
    }
    set ordered {}
    lassign [[lindex $head end] getLocation] last_x last_y
    dict for {leaf insts} $groups {
        while {[llength $insts] > 0} {
            set best 0
            set best_distance inf
            for {set i 0} {$i < [llength $insts]} {incr i} {
                lassign [[lindex $insts $i] getLocation] x y
                set distance [expr {abs($x - $last_x) + abs($y - $last_y)}]
                if {$distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set inst [lindex $insts $best]
            set insts [lreplace $insts $best $best]
            lappend ordered $inst
            lassign [$inst getLocation] last_x last_y
        }
    }
    set new_members [concat $head $ordered [list $tail]]
    if {[llength $new_members] != [llength $members]} {
        error "cts: chain $chain has [llength $members] members, reordered [llength $new_members]"
    }

    set links_before 0
    set links_after 0
    for {set i [expr {$first + 1}]} {$i < [llength $members]} {incr i} {
        set previous [lindex $members [expr {$i - 1}]]
        if {[$previous findITerm CLK] ne "NULL"
            && [leaf_net $previous] ne [leaf_net [lindex $members $i]]} {
            incr links_before
        }
        set previous [lindex $new_members [expr {$i - 1}]]
        if {[$previous findITerm CLK] ne "NULL"
            && [leaf_net $previous] ne [leaf_net [lindex $new_members $i]]} {
            incr links_after
        }
    }
    puts $order_report [format "%-6d %8d %14d %14d" $chain [llength $members] $links_before $links_after]

    for {set i [expr {$first + 1}]} {$i < [llength $new_members]} {incr i} {
        set input [scan_input_pin [lindex $new_members $i]]
        $input disconnect
        $input connect [scan_output_net [lindex $new_members [expr {$i - 1}]]]
    }
}

set removed 0
set changed 1
while {$changed} {
    set changed 0
    set kept {}
    foreach inst $link_cells {
        if {[lsearch -exact $kept $inst] >= 0} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {[$output getITermCount] == 1 && [llength [$output getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
            set changed 1
        } else {
            lappend kept $inst
        }
    }
    set link_cells $kept
}
puts $order_report "link buffers and inverters removed: $removed"
close $order_report

# ----------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------

# The memories hold their inputs for 55 ps after the clock at every
# corner (50 ps in their one view, with the derate of the constraints),
# against a few ps at a flip-flop, so at FF hold repair buffered about
# one macro input in eight. Each macro branch is fed from one level higher
# in the tree at a time, until its clock leads by what its worst input
# at FF lacks of the hold target. Where that lead takes more than the
# setup slack of the inputs at SS allows, less the reserve, delay buffers
# at the macro give the excess back. The read data then leave earlier.
proc worst_path_slack {paths} {
    set worst inf
    foreach path $paths {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
    }
    return $worst
}

update_parasitics placement
set lead_report [open $report_dir/4_1_macro_lead.txt w]
puts $lead_report [format "%-36s %8s %8s %8s %8s %6s %6s %8s %8s" \
    macro hold_ff setup_ss wanted allowed levels delays lead_ff lead_ss]
dict for {name iterms} $pins_by_macro {
    set inputs {}
    foreach iterm [[[block] findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [lsearch -exact $iterms $iterm] < 0} {
            lappend inputs [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    set hold_ff  [worst_path_slack [find_timing_paths -path_delay min -corner ff -to $inputs]]
    set setup_ss [worst_path_slack [find_timing_paths -path_delay max -corner ss -to $inputs]]
    set clock_pin $name/[[[lindex $iterms 0] getMTerm] getName]
    set arrival_ff [rising_arrival $clock_pin ff clk_dsp]
    set arrival_ss [rising_arrival $clock_pin ss clk_dsp]

    # A lead at FF grows by the ratio of the insertion delays at SS
    set wanted  [expr {$macro_hold_target - $hold_ff}]
    set allowed [expr {($setup_ss - $macro_setup_reserve) * $arrival_ff / $arrival_ss}]

    set stem [string map {. _} $name]_clock
    set branch [[block] findInst ${stem}_branch]
    set branch_input [$branch findITerm A]
    set levels 0
    set lead 0.0
    while {$lead < min($wanted, $allowed)} {
        set driver [[driver_of [$branch_input getNet]] getInst]
        if {![string match BUF* [[$driver getMaster] getName]] || [$driver getName] eq "clk_dsp_trunk_tap"} {
            break
        }
        set feed [[$driver findITerm A] getNet]
        $branch_input disconnect
        $branch_input connect $feed
        $branch setLocation {*}[$driver getLocation]
        estimate_parasitics -placement
        set lead [expr {$arrival_ff - [rising_arrival $clock_pin ff clk_dsp]}]
        incr levels
    }

    set delays 0
    lassign [[[block] findInst $stem] getLocation] x y
    while {$lead > $allowed && $delays < $macro_delay_limit} {
        incr delays
        insert_buffer -load_pins [list $stem/A] -buffer_cell $macro_delay_buffer \
            -location [list [microns $x] [microns $y]] \
            -buffer_name ${stem}_delay_$delays -net_name ${stem}_delay_$delays
        estimate_parasitics -placement
        set lead [expr {$arrival_ff - [rising_arrival $clock_pin ff clk_dsp]}]
    }
    set lead_ss [expr {$arrival_ss - [rising_arrival $clock_pin ss clk_dsp]}]
    puts $lead_report [format "%-36s %8.1f %8.1f %8.1f %8.1f %6d %6d %8.1f %8.1f" \
        $name $hold_ff $setup_ss $wanted $allowed $levels $delays $lead $lead_ss]
}
close $lead_report

detailed_placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

update_parasitics placement
report_clock_spread clk_dsp $report_dir/4_1_clock_skew.txt
report_stage_figures $report_dir/4_1_cts.txt

save_stage
