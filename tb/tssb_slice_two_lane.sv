// ======================================================================
// tssb_slice_two_lane.sv    Slice at two lanes for the testbench
// ======================================================================

`timescale 1ns/1ps

module tssb_slice_two_lane (
  input  logic        clk_dsp,
  input  logic        pclk,
  input  logic        dsp_rst_n,
  input  logic        presetn,
  input  logic        fe_upper_valid,
  output logic        fe_upper_ready,
  input  logic [7:0]  fe_upper_i,
  input  logic [7:0]  fe_upper_q,
  input  logic        fe_upper_start,
  input  logic        fe_lower_valid,
  output logic        fe_lower_ready,
  input  logic [7:0]  fe_lower_i,
  input  logic [7:0]  fe_lower_q,
  input  logic        fe_lower_start,
  output logic        dm_upper_valid,
  output logic [9:0]  dm_upper_i,
  output logic [9:0]  dm_upper_q,
  output logic        dm_lower_valid,
  output logic [9:0]  dm_lower_i,
  output logic [9:0]  dm_lower_q,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  tssb_slice #(.LANES(2)) u_slice (.*);

endmodule
