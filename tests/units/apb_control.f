// ======================================================================
// apb_control.f    Files of the APB and register unit test
// ======================================================================

rtl/apb_slave.sv
rtl/control_regs.sv
rtl/synchronizer.sv
rtl/mem_sp_32x46.sv
rtl/mem_1r1w_64x64.sv
sim/fakeram_32x46.v
sim/fakeregfile_64x64.v
--timescale 1ns/1ps
tests/units/apb_control_tb.sv
