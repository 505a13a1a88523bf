.. ======================================================================
.. 2026-12-22-first-placement.rst    Floorplan and placement of the whole RTL
.. ======================================================================

########################################
Floorplan and placement of the whole RTL
########################################

1 Run
=====

The whole RTL of commit 4b9b952 went from synthesis through the floorplan,
scan swap, macros, taps, grid, pins, global and detailed placement, and
placed timing at SS in the functional mode (``make timing check-floorplan
picture``). Clocks are ideal, and the constraints carry the 5% derate
(10% on the macros' typical views), 20 ps of setup uncertainty and
``scan_en`` held low. The table below gives the time of each stage on 8
threads.

=======================  =======  ========================================
Stage                    Time     Result
=======================  =======  ========================================
synthesis                13 s     126,128 cells, 14 macros
2_1_floorplan            1 s      L die 282.42 x 176.58 um, 646 rows
2_2_scan                 1 s      27,762 flops swapped to SDFH
2_3_macros               1 s      14 macros, R0 and MY only
2_4_tap                  1 s      5,828 taps and end caps
2_5_pdn                  1 s      grid M1/M2 to M9, both nets pass the
                                  grid check
2_6_pins                 1 s      38 on the notch, 42 west, 109 south
3_1_global_place         12 s     overflow 0.0998, 8 chains stitched
3_2_detail_place         12 s     legal, setup repaired by sizing
placed timing            7 s      WNS +17.7 ps, TNS 0
=======================  =======  ========================================

A make call with unchanged inputs redoes nothing. An edit of the RTL
redoes every stage (one minute end to end), and an edit of a stage
script redoes that stage and the ones after it.

2 Outline
=========

At 62% of the L-shaped core (cells with their scan twins, estimated taps
and macros) the synthesized area of 23,918 um2 gives a bounding box of
282.42 by 176.58 um, against the plan's 240 by 150 um. The cell count is
1.8 times the plan's estimate (see the record of the synthesis counts).
These corners now stand as fixed numbers in the settings. The floorplan
report reads::

    die_polygon  0.000 0.000 282.420 0.000 282.420 88.290 169.452 88.290 169.452 176.580 0.000 176.580
    core_l_area_um2 38909.0
    utilization_pct 61.8 (cells, estimated taps and macros)

The die is a polygon, which the layout tool and OpenROAD both read from
the DEF, so the notch is outside the die. The rows follow the core
polygon, and all nine layers carry an obstruction over the notch, held
0.1 um off its edges, because the field pins stand on the inner edge.
With the obstruction flush to the edge, pin placement warned that every
field pin touched it (PPL-0217).

3 Placement
===========

The register centroids follow the data flow: forward transforms by the
notch edge, combiners astride the junction of the legs, inverse
transforms and output stages against the west edge, update engines in the
southeast under the notch. The table below gives some of them in um.

==========================  =======  =======
Unit (registers)            x        y
==========================  =======  =======
u_forward_fft_upper          83       153
u_forward_fft_lower         152       124
u_combiner_upper            111        88
u_combiner_lower             89        45
u_inverse_fft_upper          20       137
u_inverse_fft_lower          18        45
u_update_engine_upper       233        47
u_update_engine_lower       183        28
==========================  =======  =======

Setup repair after detailed placement sizes and buffers only. The table
below gives the timing before and after it.

==========================  ===============  ==============
Figure                      Before repair    After repair
==========================  ===============  ==============
WNS                         -27.8 ps         +17.7 ps
TNS                         -157.4 ps        0
Failing endpoints           28               0
Endpoints under 33.3 ps     ..               520
SLVT share                  20.1%            14.5%
Placed cell area            ..               24,439 um2
Utilization of the L core   61.9%            62.8%
==========================  ===============  ==============

Before repair, the failing endpoints by module were::

    g_lanes.u_update_engine_lower.u_image                          4     -27.8
    u_framer                                                       2     -17.4
    g_lanes.u_inverse_fft_lower.g_section[2].g_twiddle...          3     -14.8
    g_lanes.u_update_engine_upper.u_image                          4     -12.2

The worst path after repair is the first stage of the update engine's
image product, 588.7 ps of arrival against 606.4 ps required::

    Startpoint: g_lanes.u_update_engine_upper.mirror_re_q[12]$_DFF_P_
    Endpoint:   g_lanes.u_update_engine_upper.u_image.im_re[2][16]$_DFF_P_
     4    2.9   41.4   57.3   57.3 ^ mirror_re_q[12]/QN (SDFHx1_ASAP7_75t_SL)
    41   25.7   53.1   26.7  163.3 ^ _162365_/Y (INVx6_ASAP7_75t_SL)
     2    1.5   73.4   60.9  346.5 ^ _213536_/SN (FAx1_ASAP7_75t_L)
                            588.7 ^ u_image.im_re[2][16]/D
                             17.7   slack (MET)

The operand register drives 41 partial-product gates through one
inverter, and 17 cells follow before the partial-sum register. The update
engines (both products) and the twiddle multipliers of sections 2 and 5 of
every transform hold all endpoints within 33.3 ps. They are the first to
pipeline if the tree or routing eat the margin: a copy of each operand
register per 6-bit slice would take the broadcast off this stage.

Earlier runs of the same afternoon, on RTL that was still changing, read
-9.6 to -107.1 ps before repair. The -107.1 ps path ended in a FAx1 that
drove 5.4 fF at 206 ps of slew into the register, which sizing removes,
so the figure before repair moves with placement more than with the RTL.

4 Checks
========

The floorplan check passed all ten items (outline, start and placed
utilization, notch keep-out, placement, pin sides, macros, routing
layers, scan flops, chains). The early sign-off run on the placed DEF
passed lock, placement (taps), sdc, constrained and exceptions in 3
minutes.

Not checked: clock tree, routing, hold with a real tree, IR drop with the
M8 and M9 straps, and the V6 and V8 cut pitches, which only the DRC deck of
the full sign-off judges. ``save_image`` under ``-gui`` wrote no file
(GUI-0078), so the picture comes from the same viewer without a window.
