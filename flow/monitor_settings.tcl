# ======================================================================
# monitor_settings.tcl    Settings of the monitor ECO
# ======================================================================

# Setup slack that every path through a touched net keeps at SS on the
# extracted wires (ps); the slice signed off at +11.2 ps
set monitor_setup_floor   5

# Fill and decap area freed around the new cells, as a multiple of their
# own area, and the farthest reach for it (um)
set monitor_room_factor   3.0
set monitor_room_reach    20.0


# Buffer between an existing net and the new logic that reads it
set monitor_end_buffer    BUFx2_ASAP7_75t_R
