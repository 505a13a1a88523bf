# ======================================================================
# settings.tcl    Floorplan, grid and placement settings by stage
# ======================================================================

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Bounding box 1.6:1, the notch takes the northeast 40% x 50%.
set outline_aspect        1.6
set notch_width_share     0.40
set notch_height_share    0.50
set target_utilization    0.62
set core_margin           1.08
set notch_spacing         0.1

# The one-lane outline was fixed from the first synthesis of the whole
# RTL (62% of the L core). The two-lane outline, the released one, is
# sized the same way from the two-lane netlist of 108,843 cells (run
# lanes2-synth-3) and is frozen. Empty lists size an outline from the
# netlist again.
set lanes 2
if {[info exists ::env(FLOW_LANES)]} {
    set lanes $::env(FLOW_LANES)
}
set die_corners {
      0.000   0.000    245.430   0.000    245.430  76.680
    147.258  76.680    147.258 153.360      0.000 153.360
}
set core_corners {
      1.080   1.080    244.350   1.080    244.350  75.600
    146.178  75.600    146.178 152.280      1.080 152.280
}
if {$lanes == 2} {
    set die_corners {
          0.000   0.000    276.480   0.000    276.480  86.400
        165.888  86.400    165.888 172.800      0.000 172.800
    }
    set core_corners {
          1.080   1.080    275.400   1.080    275.400  85.320
        164.808  85.320    164.808 171.720      1.080 171.720
    }
}

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# The chip's bump map: each rail on a 50 um grid of 16 um pads, the
# ground pads offset by half a pitch in both directions. The slice's
# offset on it is the centre of its first VDD pad (Specification,
# section 7). The one-lane offset stands with release 1.0.
set bump_pitch            50.0
set bump_pad              16.0
set bump_first_vdd        {10.0 10.0}
set bump_ground_shift     {25.0 25.0}
if {$lanes == 2} {
    set bump_first_vdd    {11.0 35.5}
}

# Every macro centre lies within half a bump pitch of a pad of each rail
set bump_reach            25.0

set site_name             asap7sc7p5t
set row_height            0.27
set site_width            0.054

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# M1 stays inside the cells, as on the platform
set signal_layers         M2-M7
set clock_layers          M4-M7
set supply_only_layers    {M8 M9}
set all_layers            {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_chain_count      8
set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# Instance name patterns that tell the sidebands and the macro roles.
set sideband_patterns     {upper *upper* lower *lower*}
set macro_roles {
    input_buffer   fakeram7_256x32    *
    dispersion     fakeram_32x46      *
    spectra        fakeregfile_128x64 *
    mirror         fakeregfile_64x64  *mirror*
    coef_a         fakeregfile_64x64  *coefficient_a*
    coef_b         fakeregfile_64x64  *coefficient_b*
}
set macro_orientations    {R0 MY}

# Keep-out around each macro, and the logic channel between the pin
# edges of a pair: 14 um of rows with taps plus the two keep-outs.
set macro_halo            2.16
set macro_channel         19.44
set macro_gap             2.16

# Combiner macros straddle the junction of the legs, at this share of
# the north leg's width from the west edge.
set junction_x_share      0.40

# The two-lane macro columns stand on the bump grid: each pair's channel
# on a VDD pad column, and the two update pairs either side of one, so
# that every macro lies between pads of both rails. The one-lane columns
# stand on the die edges, as in release 1.0.
set macro_anchor          edge
if {$lanes == 2} {
    set macro_anchor      bumps
}

# Strip between the input buffers and the notch edge for the framers
set framer_strip          15.12

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

# The kit's rule is 30 um from a tap along each well; tapcell puts one
# every two distances in a row, staggered by row.
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width            0.018
set m5_strap              {width 0.12  spacing 0.072 pitch 2.7  offset 0.300}
set m6_strap              {width 0.288 spacing 0.096 pitch 2.7  offset 0.513}
set m7_strap              {width 0.544 spacing 0.256 pitch 2.7  offset 1.0}
set m8_strap              {width 2.0   spacing 1.0   pitch 6.0  offset 1.5}
set m9_strap              {width 2.0   spacing 1.0   pitch 6.0  offset 1.5}

# Denser M5 and M6 over the macros, whose M4 supply stripes take about
# 16 mA each at the power estimate
set macro_m5_strap        {width 0.12  spacing 0.072 pitch 0.48 offset 0.300}
set macro_m6_strap        {width 0.288 spacing 0.096 pitch 1.35 offset 0.513}

# Cut pitches that keep the V6 and V8 arrays legal under the kit's deck
set cut_pitch_m6_m7       0.078
set cut_pitch_m8_m9       0.114

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_depth             0.3
set pin_pitch             0.384

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density         0.70
set placed_setup_margin   0

# Endpoints nearer than 5% of the period are listed by module
set watch_slack           33.3

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Clock wires are estimated on M5, which carries them
set clock_wire_layer      M5

# Trunk, its first buffer this far (um) above the clk_dsp pin
set trunk_buffer          BUFx16f_ASAP7_75t_L
set trunk_pin_offset      2.0

# Tree builder, skew in ps
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sink_cluster_size     24
set sink_cluster_diameter 30
set clock_skew_limit      20

# Macro branches, scan enable buffers of the clock gates
set macro_branch_buffer   BUFx8_ASAP7_75t_L
set macro_clock_buffer    BUFx12f_ASAP7_75t_L
set gate_enable_buffer    BUFx4_ASAP7_75t_R

# Macro clock lead: worst input hold at FF that it aims for (ps), well
# above the routed hold margin, because the global route moves hold by
# several ps; setup slack at SS that it leaves at the inputs (ps); delay
# buffers that give back a lead beyond that
set macro_hold_target     20
set macro_setup_reserve   30
set macro_delay_buffer    BUFx4_ASAP7_75t_L
set macro_delay_limit     4

# pclk delay chain, at most this many buffers, stopped within the
# tolerance (ps) below the mean clk_dsp arrival
set pclk_delay_buffer     BUFx2_ASAP7_75t_R
set pclk_delay_limit      24
set pclk_delay_tolerance  10

# ----------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------

set port_buffer           BUFx4_ASAP7_75t_R

# Share of each slew limit kept in hand (%)
set repair_slew_margin    20

# Margins in ps. Shift takes a wider hold margin, because it is repaired
# before the functional repair of the global route moves its paths.
set post_cts_setup_margin 0
set post_cts_hold_margin  5
set shift_hold_margin     10

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

# M5 keep-out on either side of a macro pin edge (um), margins (ps).
# Hold repair pads no end that meets its margin, so the routed hold
# margin is about the hold that the layout keeps. Sign-off read hold
# 4.5 ps under the flow's figure on extracted wires when it was 8.
set macro_pin_keepout     0.07
set routed_setup_margin   0
set routed_hold_margin    12

# Hold that every endpoint keeps on the extracted wires of the route,
# functional and shift, at SS and FF (ps); the hold repair of the route
# buffers the ends under it
set route_hold_floor      10

# Decap cells take the free sites before the detailed route, widest
# first, with the fillers below in the gaps that no decap cell fits
set decap_cells           {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R
                           DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R}

# ----------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------

# Fillers, placed with the decap cells; the finishing stage fills any
# gap left after them
set filler_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                           FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                           FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
