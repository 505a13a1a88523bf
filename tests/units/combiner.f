// ======================================================================
// combiner.f    Files of the combiner unit test
// ======================================================================

rtl/tssb_pkg.sv
rtl/complex_multiplier.sv
rtl/combiner.sv
--timescale 1ns/1ps
tests/units/combiner_tb.sv
