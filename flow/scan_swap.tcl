# ======================================================================
# scan_swap.tcl    Plain flip-flops replaced by their scan twins
# ======================================================================

source [file dirname [info script]]/common.tcl
load_stage

set db [ord::get_db]

# Scan enable net
set enable_port [[block] findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create [block] $scan_enable_port]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# SDFH has SE and SI beside the pins of DFFHQN, so each flop is made
# anew under its own name. SI stays open until the chains are stitched
# after global placement.
set swapped 0
set kept    {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)(_ASAP7_75t_\w+)$} $name -> cell suffix]} {
        continue
    }
    if {![dict exists $scan_flop_map $cell]} {
        if {[regexp {^(DFF|DHL|DLL)} $cell]} {
            lappend kept "[$inst getName] $name"
        }
        continue
    }
    set twin [$db findMaster [dict get $scan_flop_map $cell]$suffix]
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
}

set report [open $report_dir/2_2_scan.txt w]
puts $report "scan_flops $swapped"
puts $report "other_sequential [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
puts "Swapped $swapped flops to scan flops, [llength $kept] other sequential cells"

save_stage
