// ============================================================================
// output_stage.sv    Symbol selection, output port and slicer
// ============================================================================

module output_stage
  import tssb_pkg::*;
#(
  parameter int LANES = 2,
  parameter int START = 197,    // tick of the interpolator output of sample 0
  localparam int TICKS      = 3 - LANES,
  localparam int SLOT       = 64 * TICKS,
  localparam int CYCLE_BITS = $clog2(SLOT)
) (
  input  logic                  clk,
  input  logic                  port_clk,
  input  logic                  reset,
  input  logic                  tick,
  input  logic [CYCLE_BITS-1:0] slot_cycle,
  input  logic                  block_valid,
  input  logic signed [15:0]    centre_re,
  input  logic signed [15:0]    centre_im,
  input  logic signed [16:0]    between_re,
  input  logic signed [16:0]    between_im,

  output logic                  dm_valid,
  output logic signed [9:0]     dm_i,
  output logic signed [9:0]     dm_q,

  output logic                  error_strobe,
  output logic signed [9:0]     error_re,
  output logic signed [9:0]     error_im
);

  // ==========================================================================
  // Symbol positions
  // ==========================================================================

  // At the interpolator output of newest sample n, the centre is sample
  // n - 3 and the value between lies at n - 3.5. Symbol 2m is thus taken
  // at n = SYMBOL_START + 3 + 3m, symbol 2m+1 at n = SYMBOL_START + 5 + 3m.
  // The flags are decoded one tick ahead.

  localparam logic [5:0] FIRST_EVEN = 6'(SYMBOL_START + 3);
  localparam logic [5:0] LAST_EVEN  = 6'(SYMBOL_START + 48);
  localparam logic [5:0] FIRST_ODD  = 6'(SYMBOL_START + 5);
  localparam logic [5:0] LAST_ODD   = 6'(SYMBOL_START + 50);

  logic [CYCLE_BITS-1:0] next_relative;
  logic [5:0]            next_position;
  logic                  next_mine;
  logic                  even_symbol;
  logic                  odd_symbol;

  assign next_relative = slot_cycle + 1'b1 - CYCLE_BITS'(START % SLOT);
  assign next_position = next_relative[CYCLE_BITS-1 -: 6];
  assign next_mine = (TICKS == 1) || !next_relative[0];

  always_ff @(posedge clk) begin
    even_symbol <= next_mine && next_position >= FIRST_EVEN && next_position <= LAST_EVEN && (next_position - FIRST_EVEN) % 6'd3 == 6'd0;
    odd_symbol <= next_mine && next_position >= FIRST_ODD && next_position <= LAST_ODD && (next_position - FIRST_ODD) % 6'd3 == 6'd0;
  end

  // ==========================================================================
  // Symbols
  // ==========================================================================

  function automatic logic signed [9:0] saturate_symbol(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      saturate_symbol = 10'sd511;
    end else if (value < -17'sd512) begin
      saturate_symbol = -10'sd512;
    end else begin
      saturate_symbol = value[9:0];
    end
  endfunction

  logic signed [9:0] symbol_re;
  logic signed [9:0] symbol_im;
  logic              symbol;

  assign symbol = even_symbol || odd_symbol;

  always_comb begin
    if (odd_symbol) begin
      symbol_re = saturate_symbol(between_re);
      symbol_im = saturate_symbol(between_im);
    end else begin
      symbol_re = saturate_symbol(17'(centre_re));
      symbol_im = saturate_symbol(17'(centre_im));
    end
  end

  // ==========================================================================
  // Output port
  // ==========================================================================

  always_ff @(posedge port_clk) begin
    if (reset) begin
      dm_valid <= 1'b0;
      dm_i <= '0;
      dm_q <= '0;
    end else begin
      dm_valid <= tick && symbol && block_valid;
      if (tick && symbol) begin
        dm_i <= symbol_re;
        dm_q <= symbol_im;
      end
    end
  end

  // ==========================================================================
  // Decision error
  // ==========================================================================

  logic signed [9:0] held_re;
  logic signed [9:0] held_im;
  logic              held;

  always_ff @(posedge clk) begin
    held_re <= symbol_re;
    held_im <= symbol_im;
    held <= symbol;
  end

  // The nearest level is +-64 or +-192, so y - d needs no saturation
  function automatic logic signed [9:0] decision_error(input logic signed [9:0] value);
    if (value >= 10'sd128) begin
      decision_error = value - 10'sd192;
    end else if (value >= 10'sd0) begin
      decision_error = value - 10'sd64;
    end else if (value >= -10'sd128) begin
      decision_error = value + 10'sd64;
    end else begin
      decision_error = value + 10'sd192;
    end
  endfunction

  always_ff @(posedge clk) begin
    error_re <= decision_error(held_re);
    error_im <= decision_error(held_im);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_strobe <= 1'b0;
    end else begin
      error_strobe <= held;
    end
  end

endmodule
