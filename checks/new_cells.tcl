# ======================================================================
# new_cells.tcl    Cells that the monitor ECO marked as new
# ======================================================================

read_db $::env(NETLIST_DB)

set out [open $::env(NEW_CELLS) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst eco_new] ne "NULL"} {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
        incr count
    }
}
close $out
puts "new cells: $count in $::env(NEW_CELLS)"
