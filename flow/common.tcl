# ======================================================================
# common.tcl    Loading and saving of a layout stage
# ======================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set stage      $::env(STAGE)
set build_dir  $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(FLOW_THREADS)

proc read_views {} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    foreach lib $::env(MACRO_LIB_FILES) {
        read_liberty $lib
    }
}

proc load_stage {} {
    read_views
    if {$::stage eq "2_1_floorplan"} {
        read_lef $::env(TECH_LEF)
        foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
            read_lef $lef
        }
        read_verilog $::env(FLOW_NETLIST)
        link_design $::env(DESIGN_TOP)
    } else {
        read_db $::env(PREVIOUS)
    }
    read_sdc $::env(FLOW_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::stage ne "2_1_floorplan"} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {} {
    write_db  $::build_dir/$::stage.odb
    write_def $::build_dir/$::stage.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [expr {double($value) / [[block] getDefUnits]}]
}

proc dbu {value} {
    return [expr {round($value * [[block] getDefUnits])}]
}

# Outline corners from the die box, with the notch in the northeast
proc outline {} {
    set die [[block] getDieArea]
    set width  [microns [$die xMax]]
    set height [microns [$die yMax]]
    return [dict create \
        width   $width \
        height  $height \
        notch_x [expr {$width * (1.0 - $::notch_width_share)}] \
        notch_y [expr {$height * (1.0 - $::notch_height_share)}]]
}

proc macros {} {
    set result {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend result $inst
        }
    }
    return $result
}

# Endpoints under a slack, counted by the module of their register. The
# netlist is flat, so the module is the instance path without the
# register's own name.
proc report_endpoints_by_module {channel slack_limit} {
    set paths [find_timing_paths -path_delay max -group_path_count 5000 \
                   -endpoint_path_count 1 -slack_max $slack_limit]
    set by_module {}
    foreach path $paths {
        set pin    [get_full_name [$path pin]]
        set inst   [file dirname [string map {. /} [regsub {/[^/]+$} $pin {}]]]
        set module [string map {/ .} [regsub {\[[0-9]+\]\$.*$} $inst {}]]
        if {$module eq "."} {
            set module (top)
        }
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $by_module $module]} {
            dict set by_module $module [list 0 $slack]
        }
        lassign [dict get $by_module $module] count worst
        dict set by_module $module [list [incr count] [expr {min($worst, $slack)}]]
    }
    puts $channel [format "endpoints under %.1f ps: %d" $slack_limit [llength $paths]]
    puts $channel [format "%-64s %9s %9s" module endpoints worst_ps]
    set rows {}
    dict for {module figures} $by_module {
        lappend rows [list $module {*}$figures]
    }
    foreach row [lsort -real -index 2 $rows] {
        lassign $row module count worst
        puts $channel [format "%-64s %9d %9.1f" $module $count $worst]
    }
}
