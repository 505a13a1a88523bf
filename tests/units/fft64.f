// ======================================================================
// fft64.f    Files of the transform unit test
// ======================================================================

rtl/tssb_pkg.sv
rtl/complex_multiplier.sv
rtl/fft_butterfly.sv
rtl/fft_twiddle.sv
rtl/fft64.sv
--timescale 1ns/1ps
tests/units/fft64_tb.sv
