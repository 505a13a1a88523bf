// ======================================================================
// update_engine.f    Files of the update engine unit test
// ======================================================================

rtl/tssb_pkg.sv
rtl/complex_multiplier.sv
rtl/update_engine.sv
--timescale 1ns/1ps
tests/units/update_engine_tb.sv
