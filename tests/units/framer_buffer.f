// ======================================================================
// framer_buffer.f    Files of the framer and input buffer unit test
// ======================================================================

rtl/input_framer.sv
rtl/input_buffer.sv
rtl/mem_sp_256x32.sv
sim/fakeram7_256x32.v
--timescale 1ns/1ps
tests/units/framer_buffer_tb.sv
