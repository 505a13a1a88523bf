# ======================================================================
# monitor_picture.tcl    Layout picture of the monitor ECO, die area only
# ======================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The image spans the die exactly, so that the marks of the new cells
# can be drawn on it by coordinates
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
save_image -width $::env(PICTURE_WIDTH) -area $area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
