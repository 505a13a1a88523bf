// ============================================================================
// output_stage.sv    Overlap discard, decimation, output port and slicer
// ============================================================================

module output_stage #(
  parameter int LANES = 2,
  parameter int START = 192,    // tick of sample 0 of this sideband's block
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
  input  logic signed [15:0]    sample_re,
  input  logic signed [15:0]    sample_im,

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

  // Symbol 2m is sample 16 + 3m, symbol 2m+1 the mean of samples 17 + 3m
  // and 18 + 3m. The flags are decoded one tick ahead.

  logic [CYCLE_BITS-1:0] next_relative;
  logic [5:0]            next_position;
  logic                  next_mine;
  logic                  mine;
  logic                  even_symbol;
  logic                  odd_symbol;

  assign next_relative = slot_cycle + 1'b1 - CYCLE_BITS'(START % SLOT);
  assign next_position = next_relative[CYCLE_BITS-1 -: 6];
  assign next_mine = (TICKS == 1) || !next_relative[0];

  always_ff @(posedge clk) begin
    mine <= next_mine;
    even_symbol <= next_mine && next_position >= 6'd16 && (next_position - 6'd16) % 6'd3 == 6'd0;
    odd_symbol <= next_mine && next_position >= 6'd16 && (next_position - 6'd16) % 6'd3 == 6'd2;
  end

  // ==========================================================================
  // Symbols
  // ==========================================================================

  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  always_ff @(posedge clk) begin
    if (mine) begin
      previous_re <= sample_re;
      previous_im <= sample_im;
    end
  end

  function automatic logic signed [9:0] saturate_symbol(input logic signed [16:0] value);
    if (value > 17'sd511) begin
      saturate_symbol = 10'sd511;
    end else if (value < -17'sd512) begin
      saturate_symbol = -10'sd512;
    end else begin
      saturate_symbol = value[9:0];
    end
  endfunction

  logic signed [17:0] pair_re;
  logic signed [17:0] pair_im;
  logic signed [9:0]  symbol_re;
  logic signed [9:0]  symbol_im;
  logic               symbol;

  assign pair_re = 18'(previous_re) + 18'(sample_re) + 18'sd1;
  assign pair_im = 18'(previous_im) + 18'(sample_im) + 18'sd1;
  assign symbol = even_symbol || odd_symbol;

  always_comb begin
    if (odd_symbol) begin
      symbol_re = saturate_symbol(pair_re[17:1]);
      symbol_im = saturate_symbol(pair_im[17:1]);
    end else begin
      symbol_re = saturate_symbol(17'(sample_re));
      symbol_im = saturate_symbol(17'(sample_im));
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
