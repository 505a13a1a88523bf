// ======================================================================
// tssb_tb_pkg.sv    Types and addresses of the slice testbench
// ======================================================================

`timescale 1ns/1ps

package tssb_tb_pkg;

  // ====================================================================
  // Register map
  // ====================================================================

  localparam logic [11:0] CONTROL_ADDRESS     = 12'h000;
  localparam logic [11:0] STEP_ADDRESS        = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS      = 12'h008;
  localparam logic [11:0] BLOCK_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] DROP_COUNT_ADDRESS  = 12'h010;

  localparam logic [11:0] COEFFICIENT_UPPER_BASE = 12'h400;
  localparam logic [11:0] COEFFICIENT_LOWER_BASE = 12'h600;
  localparam logic [11:0] DISPERSION_UPPER_BASE  = 12'h800;
  localparam logic [11:0] DISPERSION_LOWER_BASE  = 12'h900;

  localparam logic [31:0] CONTROL_RESET = 32'h0000_0018;
  localparam logic [31:0] STEP_RESET    = 32'h0000_0000;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_0006;

  // CONTROL fields
  localparam int RUN_BIT          = 0;
  localparam int ENABLE_UPPER_BIT = 1;
  localparam int ENABLE_LOWER_BIT = 2;
  localparam int FREEZE_UPPER_BIT = 3;
  localparam int FREEZE_LOWER_BIT = 4;
  localparam logic [31:0] CONTROL_MASK = 32'h0000_001F;
  localparam logic [31:0] STEP_MASK    = 32'h0000_0F0F;

  // STATUS fields
  localparam int RUNNING_BIT = 0;

  localparam int UPPER = 0;
  localparam int LOWER = 1;

  // ====================================================================
  // Stimulus and results
  // ====================================================================

  typedef struct packed {
    logic       valid;
    logic       start;
    logic [7:0] i;
    logic [7:0] q;
  } beat_t;

  // One cycle of both field streams
  typedef struct packed {
    beat_t upper;
    beat_t lower;
  } beat_pair_t;

  typedef struct packed {
    logic [9:0] i;
    logic [9:0] q;
  } symbol_t;

  // A conditional on two literals would pad the shorter one with spaces.
  function automatic string choose(bit condition, string chosen, string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  function automatic string side_name(int side);
    return side == UPPER ? "upper" : "lower";
  endfunction

  function automatic logic [11:0] coefficient_address(int side, int bin, int word);
    return (side == UPPER ? COEFFICIENT_UPPER_BASE : COEFFICIENT_LOWER_BASE) + 12'(8 * bin + 4 * word);
  endfunction

  function automatic logic [11:0] dispersion_address(int side, int entry, int word);
    return (side == UPPER ? DISPERSION_UPPER_BASE : DISPERSION_LOWER_BASE) + 12'(8 * entry + 4 * word);
  endfunction

  // Register bits that a write with these strobes changes
  function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

endpackage
