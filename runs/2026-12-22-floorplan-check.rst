.. ======================================================================
.. 2026-12-22-floorplan-check.rst    Floorplan check on bad inputs
.. ======================================================================

###############################
Floorplan check on bad inputs
###############################

The floorplan check was run on two copies of the placed DEF of commit
4b9b952, to show that it fails where it should. In the first copy one
macro was turned to W (R90) and one flip-flop was moved into the notch.
The check exited with 1::

    FAIL  notch keep-out  1 cells, 0 rows, 0 nets in the notch (first cell g_lanes.g_feed[0].bypass[1][0]$_DFF_P_)
    FAIL  macros          14 macros, orientations ['FN', 'N']; 1 turned, 1 overlaps, 0 outside; first u_mirror_memory_upper.u_macro W
    8 passed, 2 failed

The turned macro also overlaps its neighbour, since its outline swaps
width and height.

The second copy was cut in half. The check refused it and exited with 2::

    ERROR  DEF build/checks/cut_placed.def is cut short (no END DESIGN)
    0 passed, 1 failed

On the untouched DEF all ten items pass. The check reads the settings by
sourcing them in tclsh, so a settings file that does not source, or that
lacks a key, fails the same way.
