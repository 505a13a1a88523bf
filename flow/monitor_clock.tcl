# ======================================================================
# monitor_clock.tcl    Leaf clock buffers of the new flip-flops
# ======================================================================

source [file dirname [info script]]/monitor_common.tcl
load_corner_stage $::env(FLOW_SDC)

set db [ord::get_db]

# ----------------------------------------------------------------------
# Ungated node of each sideband
# ----------------------------------------------------------------------

# The symbol port registers of a sideband run on clk_dsp without a gate.
# Their leaf buffer's input net is the node that the new leaves hang on,
# so that no existing leaf gains load and the new flip-flops see the
# port registers' insertion delay. Every driver up to the clock port is
# checked to be a buffer or an inverter, not a gate.
proc port_register {port} {
    set net [[[block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set inst [[driver_of $net] getInst]
        if {[is_register $inst]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 821 "no register behind $port"
}

proc ungated_node {register} {
    set leaf_net [[$register findITerm CLK] getNet]
    set leaf [[driver_of $leaf_net] getInst]
    set node [[$leaf findITerm A] getNet]
    set net $node
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $node [$leaf getMaster]]
        }
        set inst [[driver_of $net] getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            utl::error FLW 822 "[$inst getName] gates the clock above [$register getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    utl::error FLW 823 "no clock port above [$register getName]"
}

# ----------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------

# New flip-flops of a sideband are cut into groups of at most the tree's
# cluster size along their location order, and each group gets a leaf
# buffer of the port register's leaf master at its centre.
proc flop_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [location_um $inst] x y
        set band [expr {int($y / 10.0)}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

set buffers {}
set report [open $report_dir/$stage.txt w]
foreach {side port} {upper dm_upper_valid lower dm_lower_valid} {
    set register [port_register $port]
    lassign [ungated_node $register] node leaf_master
    set flops {}
    foreach inst [new_cells] {
        if {[is_register $inst] && [string match "*_$side*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    set flops [flop_order $flops]
    set groups [expr {int(ceil([llength $flops] / double($sink_cluster_size)))}]
    puts $report [format "%-6s node %s (%s), %d flops in %d leaves of %s" $side [$node getName] \
        [$register getName] [llength $flops] $groups [$leaf_master getName]]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $flops] / $groups}]
        set last  [expr {($group + 1) * [llength $flops] / $groups - 1}]
        set members [lrange $flops $first $last]
        set xs 0.0
        set ys 0.0
        foreach inst $members {
            lassign [location_um $inst] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set name clkbuf_monitor_${side}_$group
        set buffer [odb::dbInst_create [block] $leaf_master $name]
        mark $buffer eco_new
        set leaf [odb::dbNet_create [block] clknet_monitor_${side}_$group]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $node
        [$buffer findITerm Y] connect $leaf
        foreach inst $members {
            [$inst findITerm CLK] connect $leaf
        }
        touch $node
        touch $leaf
        $buffer setLocation [dbu [expr {$xs / [llength $members]}]] [dbu [expr {$ys / [llength $members]}]]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        puts $report [format "  %-28s %3d flops" $name [llength $members]]
    }
}

# Every new flip-flop must now have a clock
foreach inst [new_cells] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] eq "NULL"} {
        utl::error FLW 824 "[$inst getName] has no clock"
    }
}

set saved [lock_except $buffers]
detailed_placement
restore_status $saved
close $report

save_stage
