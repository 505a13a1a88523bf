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
# The new leaves hang on a new branch buffer beside the one that drives
# the port registers' leaf, so that the new flip-flops see the same number
# of stages and the old node gains one input pin, not a leaf's worth of
# load: both sidebands' port registers hang on one node, and their new
# leaves share the branch buffer. The branch buffer sits at the node's driver, so
# that the old node gains little wire and the new branch net carries the
# way to the leaves. Every driver up to the clock port is checked to be a
# buffer or an inverter, not a gate.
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
    set branch [[driver_of [[$leaf findITerm A] getNet]] getInst]
    set node [[$branch findITerm A] getNet]
    set net $node
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [list $node [$branch getMaster] [$leaf getMaster]]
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
set branches {}
set report [open $report_dir/$stage.txt w]
foreach {side port} {upper dm_upper_valid lower dm_lower_valid} {
    set register [port_register $port]
    lassign [ungated_node $register] node branch_master leaf_master
    set flops {}
    foreach inst [new_cells] {
        if {[is_register $inst] && [string match "*_$side*" [$inst getName]]} {
            lappend flops $inst
        }
    }
    set flops [flop_order $flops]
    set groups [expr {int(ceil([llength $flops] / double($sink_cluster_size)))}]
    puts $report [format "%-6s node %s (%s), %d flops in %d leaves of %s under a branch of %s" $side \
        [$node getName] [$register getName] [llength $flops] $groups [$leaf_master getName] \
        [$branch_master getName]]
    # Sidebands whose port registers share a node share one branch buffer,
    # so that the node gains a single input pin
    if {[dict exists $branches [$node getName]]} {
        lassign [dict get $branches [$node getName]] branch branch_net
        set shared 1
    } else {
        set branch [odb::dbInst_create [block] $branch_master clkbuf_monitor_${side}_branch]
        mark $branch eco_new
        set branch_net [odb::dbNet_create [block] clknet_monitor_${side}_branch]
        $branch_net setSigType CLOCK
        [$branch findITerm A] connect $node
        [$branch findITerm Y] connect $branch_net
        touch $node
        touch $branch_net
        dict set branches [$node getName] [list $branch $branch_net]
        set shared 0
    }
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
        [$buffer findITerm A] connect $branch_net
        [$buffer findITerm Y] connect $leaf
        foreach inst $members {
            [$inst findITerm CLK] connect $leaf
        }
        touch $leaf
        $buffer setLocation [dbu [expr {$xs / [llength $members]}]] [dbu [expr {$ys / [llength $members]}]]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        puts $report [format "  %-28s %3d flops" $name [llength $members]]
    }
    if {!$shared} {
        lassign [location_um [[driver_of $node] getInst]] branch_x branch_y
        free_room $branch_x $branch_y [$branch getMaster]
        $branch setLocation [dbu $branch_x] [dbu $branch_y]
        $branch setPlacementStatus PLACED
        lappend buffers $branch
    } else {
        puts $report "  branch [$branch getName] shared with the other sideband"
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
