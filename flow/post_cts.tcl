# ======================================================================
# post_cts.tcl    Setup and hold repair behind the clock tree
# ======================================================================

source [file dirname [info script]]/corners.tcl
load_corner_stage $::env(FLOW_SDC)

update_parasitics placement
report_stage_figures $report_dir/4_2_before_repair.txt

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

# Sign-off asks every port that switches to meet buffers or inverters
# alone; a flip-flop's D pin counts as logic there. Inputs that reach
# anything else get a buffer at their pin.
set buffered {}
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master]} {
            set logic 1
        }
    }
    if {$logic} {
        # Bus brackets stay out of the new names, which the DEF does not
        # escape and whose nets the SPEF of sign-off then misses
        set name [$bterm getName]
        set stem [string map {[ _ ] {}} $name]
        lassign [$bterm getFirstPinLocation] found x y
        insert_buffer -net [$net getName] -buffer_cell $port_buffer \
            -location [list [microns $x] [microns $y]] \
            -buffer_name ${stem}_port -net_name ${stem}_buffered
        lappend buffered $name
    }
}

# An output whose driver is neither a buffer nor an inverter and also
# feeds other cells, such as a scan chain that ends on a delay place whose
# inverted output loads the next place, gets a buffer of its own in front
# of the port
foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
        continue
    }
    set logic 0
    set loads 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} {
            set logic 1
        }
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set logic [expr {$logic && $loads > 0}]
    if {$logic} {
        set name [$bterm getName]
        set stem [string map {[ _ ] {}} $name]
        lassign [$bterm getFirstPinLocation] found x y
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $port_buffer] ${stem}_port]
        set port_net [odb::dbNet_create [block] ${stem}_buffered]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $port_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffered $name
    }
}
global_connect

# Repair takes out buffers that gain no time, the resets' among them
foreach name $buffered {
    foreach iterm [[[[block] findBTerm $name] getNet] getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
}
puts "port buffers: $buffered"

# ----------------------------------------------------------------------
# Limits and setup at SS
# ----------------------------------------------------------------------

repair_limits
repair_timing -setup -setup_margin $post_cts_setup_margin

# ----------------------------------------------------------------------
# Hold at SS and FF
# ----------------------------------------------------------------------

repair_timing -hold -hold_margin $post_cts_hold_margin {*}[tool_options "repair_timing -hold"]

detailed_placement
update_parasitics placement

report_stage_figures $report_dir/4_2_post_cts.txt
report_worst_paths $report_dir/4_2_post_cts
report_clock_spread clk_dsp $report_dir/4_2_clock_skew.txt
report_endpoints_by_module [set report [open $report_dir/4_2_endpoints.txt w]] $watch_slack
close $report

save_stage
