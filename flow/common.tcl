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

proc run_hook {name} {
    set hook $::env(FLOW_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        source $hook
    }
}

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
    set_dont_use $::env(DONT_USE_CELLS)
    run_hook load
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
