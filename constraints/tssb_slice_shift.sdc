# ======================================================================
# tssb_slice_shift.sdc    Scan shift mode constraints, in ps and fF
# ======================================================================

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# Both clocks come from the tester at 200 MHz in phase. The pclk
# registers head one chain behind a lockup latch, so the two clocks are
# timed together here.
create_clock -name clk_dsp -period 5000 [get_ports clk_dsp]
create_clock -name pclk    -period 5000 [get_ports pclk]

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

# Shift holds the scan enable high, so every flip-flop takes its scan
# input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Port drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

set_load 2.0 [get_ports {fe_*_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 5.0 [get_ports dm_*]

# ======================================================================
# Scan ports
# ======================================================================

set dsp_outside [at_mean_arrival clk_dsp]

set_input_delay  {*}$dsp_outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$dsp_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$dsp_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$dsp_outside -min 0    [get_ports scan_out*]

# ======================================================================
# clk_dsp ports
# ======================================================================

set field_inputs [get_ports {fe_*_valid fe_*_start fe_*_i* fe_*_q*}]
set_input_delay  {*}$dsp_outside -max 2000 $field_inputs
set_input_delay  {*}$dsp_outside -min 0    $field_inputs
set_output_delay {*}$dsp_outside -max 2000 [get_ports {fe_*_ready dm_*}]
set_output_delay {*}$dsp_outside -min 0    [get_ports {fe_*_ready dm_*}]

# ======================================================================
# pclk ports
# ======================================================================

set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ======================================================================
# Resets
# ======================================================================

# The resets stay asynchronous in shift and are sampled only by the first
# stages of their synchronizers. Bound them as in the functional mode.
set_max_delay 666.7 -ignore_clock_latency -from [get_ports {dsp_rst_n presetn}]
