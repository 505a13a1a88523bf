# ======================================================================
# tssb_slice_func.sdc    Functional mode constraints, in ps and fF
# ======================================================================

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name clk_dsp -period 666.7 [get_ports clk_dsp]
create_clock -name pclk    -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# On-chip variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so their delays and their own
# setup and hold times carry twice the derate of the cells.
set memory_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_32x46 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells
set_timing_derate -early 1.10 -cell_check $memory_cells
set_timing_derate -late  1.10 -cell_check $memory_cells

# ======================================================================
# Mode
# ======================================================================

# Hold the scan enable low, so every flip-flop takes its D input and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The scan inputs reach only the scan pins of the flip-flops, which the
# low scan enable deselects. Hold them too, to keep them out of the
# crossings, since one chain starts on pclk and the others on clk_dsp.
set_case_analysis 0 [get_ports scan_in*]

# ======================================================================
# Port drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2.0 [get_ports {fe_*_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 5.0 [get_ports dm_*]

# ======================================================================
# clk_dsp ports
# ======================================================================

set dsp_outside [at_mean_arrival clk_dsp]

# Field inputs from the front end
set field_inputs [get_ports {fe_*_valid fe_*_start fe_*_i* fe_*_q*}]
set_input_delay  {*}$dsp_outside -max 233 $field_inputs
set_input_delay  {*}$dsp_outside -min 0   $field_inputs
set_output_delay {*}$dsp_outside -max 233 [get_ports fe_*_ready]
set_output_delay {*}$dsp_outside -min 0   [get_ports fe_*_ready]

# Symbol outputs to the demapper
set_output_delay {*}$dsp_outside -max 300 [get_ports dm_*]
set_output_delay {*}$dsp_outside -min 0   [get_ports dm_*]

# Scan outputs, driven by the last flip-flop of each chain
set_output_delay {*}$dsp_outside -max 266.7 [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0     [get_ports scan_out*]

# ======================================================================
# pclk ports
# ======================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ======================================================================
# Resets
# ======================================================================

# Both resets are asynchronous and are sampled only by the first stages of
# their synchronizers. Bound each raw edge to one clk_dsp period so that
# every first stage sees it within the same cycle.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {dsp_rst_n presetn}]

# ======================================================================
# Crossings between clk_dsp and pclk
# ======================================================================

# Only the APB handshake crosses. The request and acknowledge enter their
# synchronizers, and the held request fields and read result stay stable
# for at least two cycles of the capturing clock before they are taken.
# Bound every such path to one clk_dsp period, so that held data settles
# before the synchronized strobe that selects it.
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay 666.7 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]

# Cut hold between the two asynchronous clocks, whose edges keep no fixed
# distance. The synchronizers and the held fields make any arrival safe.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
