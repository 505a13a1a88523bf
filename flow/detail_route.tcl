# ======================================================================
# detail_route.tcl    Detailed route, its checks and extracted timing
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

# ----------------------------------------------------------------------
# Decap cells
# ----------------------------------------------------------------------

# Decap cells take the free sites before the router, so that its wires
# keep their spacing to the cells' M1 shapes. Every decap cell is an even
# number of sites wide, so the plain fillers of the finishing stage join
# this pass for the narrow and odd gaps. No cell moves after this stage.
filler_placement -prefix FILL_ [concat $decap_cells $filler_cells]
global_connect

set decap_count 0
foreach inst [[block] getInsts] {
    if {[string match DECAP* [[$inst getMaster] getName]]} {
        incr decap_count
    }
}

# ----------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------

detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

# ----------------------------------------------------------------------
# Repair of the last violations
# ----------------------------------------------------------------------

# The router can leave a violation that rerouting its own net repeats,
# such as a one-track M6 jog over a macro whose two V6 cuts stand too
# close. Every net whose wire comes within reach of a marker loses its
# wires and is routed again among the sound ones, with a wider reach in
# each round.
proc marker_boxes {path} {
    set channel [open $path]
    set boxes {}
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
    }
    close $channel
    if {[llength $boxes] != [count_markers $path]} {
        utl::error FLW 711 "$path: [count_markers $path] markers but [llength $boxes] boxes read"
    }
    return $boxes
}

proc nets_near {boxes reach} {
    set nets {}
    foreach net [[block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
            continue
        }
        set rect [[$net getWire] getBBox]
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {[microns [$rect xMin]] <= $x1 + $reach && [microns [$rect xMax]] >= $x0 - $reach
                && [microns [$rect yMin]] <= $y1 + $reach && [microns [$rect yMax]] >= $y0 - $reach} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

set first_markers [count_markers $report_dir/5_3_route_drc.rpt]
set repair_rounds 0
foreach reach {1.0 2.0 4.0} {
    if {[count_markers $report_dir/5_3_route_drc.rpt] == 0} {
        break
    }
    set nets [nets_near [marker_boxes $report_dir/5_3_route_drc.rpt] $reach]
    puts "route repair: [count_markers $report_dir/5_3_route_drc.rpt] markers, [llength $nets] nets within $reach um rerouted"
    file copy -force $report_dir/5_3_route_drc.rpt $report_dir/5_3_route_drc_round$repair_rounds.rpt
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
    }
    detailed_route -output_drc $report_dir/5_3_route_drc.rpt -verbose 1
    incr repair_rounds
}

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# The kit's LEF has no antenna rules, so this reports zero by
# construction; it stays to catch a LEF that gains them.
check_antennas -report_file $report_dir/5_3_antennas.txt

save_stage

# ----------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/5_3_detail_route.spef
update_parasitics $build_dir/5_3_detail_route.spef

report_stage_figures $report_dir/5_3_detail_route.txt [list \
    "router violations" [count_markers $report_dir/5_3_route_drc.rpt] \
    "first route violations" $first_markers \
    "repair rounds" $repair_rounds \
    "unrouted nets" [count_unrouted_nets] \
    "decap cells" $decap_count]
report_worst_paths $report_dir/5_3_detail_route
report_clock_spread clk_dsp $report_dir/5_3_clock_skew.txt
