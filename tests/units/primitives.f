// ======================================================================
// primitives.f    Files of the primitives unit test
// ======================================================================

rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/mem_sp_256x32.sv
rtl/mem_sp_32x46.sv
rtl/mem_1r1w_64x64.sv
rtl/mem_1r1w_128x64.sv
sim/fakeram7_256x32.v
sim/fakeram_32x46.v
sim/fakeregfile_64x64.v
sim/fakeregfile_128x64.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
--timescale 1ns/1ps
tests/units/primitives_tb.sv
