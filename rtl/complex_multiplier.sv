// ============================================================================
// complex_multiplier.sv    Pipelined complex product, rounded and saturated
// ============================================================================

module complex_multiplier
  import tssb_pkg::*;
#(
  parameter int A_WIDTH    = 16,
  parameter int B_WIDTH    = 16,
  parameter bit CONJUGATE  = 0,    // a conj(b) in place of a b
  parameter int SHIFT_MIN  = 15,   // rounding shift with shift at zero
  parameter int SHIFT_BITS = 0     // zero for a fixed shift
) (
  input  logic                                      clk,
  input  logic signed [A_WIDTH-1:0]                 a_re,
  input  logic signed [A_WIDTH-1:0]                 a_im,
  input  logic signed [B_WIDTH-1:0]                 b_re,
  input  logic signed [B_WIDTH-1:0]                 b_im,
  input  logic [(SHIFT_BITS > 0 ? SHIFT_BITS : 1)-1:0] shift,
  output logic signed [15:0]                        p_re,
  output logic signed [15:0]                        p_im
);

  // b is cut into pieces of at most 6 bits, so that a stage holds a multiplier
  // of 16 by 6 bits and no long carry chain. The top piece carries the sign.

  localparam int PIECES        = (B_WIDTH + 5) / 6;
  localparam int PIECE_WIDTH   = B_WIDTH / PIECES;
  localparam int TOP_WIDTH     = B_WIDTH - (PIECES - 1) * PIECE_WIDTH;
  localparam int PIECE_BITS    = TOP_WIDTH > PIECE_WIDTH ? TOP_WIDTH : PIECE_WIDTH + 1;
  localparam int PRODUCT_WIDTH = A_WIDTH + PIECE_BITS;
  localparam int SUM_WIDTH     = A_WIDTH + B_WIDTH + 1;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  logic signed [PIECE_BITS-1:0]    b_re_piece [PIECES];
  logic signed [PIECE_BITS-1:0]    b_im_piece [PIECES];
  logic signed [PRODUCT_WIDTH-1:0] re_re [PIECES];
  logic signed [PRODUCT_WIDTH-1:0] im_im [PIECES];
  logic signed [PRODUCT_WIDTH-1:0] re_im [PIECES];
  logic signed [PRODUCT_WIDTH-1:0] im_re [PIECES];

  for (genvar k = 0; k < PIECES; k++) begin : g_piece
    if (k == PIECES - 1) begin : g_top
      assign b_re_piece[k] = $signed(b_re[B_WIDTH-1 -: TOP_WIDTH]);
      assign b_im_piece[k] = $signed(b_im[B_WIDTH-1 -: TOP_WIDTH]);
    end else begin : g_low
      assign b_re_piece[k] = $signed({1'b0, b_re[k*PIECE_WIDTH +: PIECE_WIDTH]});
      assign b_im_piece[k] = $signed({1'b0, b_im[k*PIECE_WIDTH +: PIECE_WIDTH]});
    end

    always_ff @(posedge clk) begin
      re_re[k] <= a_re * b_re_piece[k];
      im_im[k] <= a_im * b_im_piece[k];
      re_im[k] <= a_re * b_im_piece[k];
      im_re[k] <= a_im * b_re_piece[k];
    end
  end

  // ==========================================================================
  // Rounding shift
  // ==========================================================================

  logic [(SHIFT_BITS > 0 ? SHIFT_BITS : 1)-1:0] shift_products;
  logic [(SHIFT_BITS > 0 ? SHIFT_BITS : 1)-1:0] shift_sums;

  if (SHIFT_BITS > 0) begin : g_variable_shift
    always_ff @(posedge clk) begin
      shift_products <= shift;
      shift_sums <= shift_products;
    end
  end else begin : g_fixed_shift
    assign shift_products = '0;
    assign shift_sums = '0;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic signed [SUM_WIDTH-1:0] re_re_sum;
  logic signed [SUM_WIDTH-1:0] im_im_sum;
  logic signed [SUM_WIDTH-1:0] re_im_sum;
  logic signed [SUM_WIDTH-1:0] im_re_sum;
  logic signed [SUM_WIDTH-1:0] round_constant;

  always_comb begin
    re_re_sum = '0;
    im_im_sum = '0;
    re_im_sum = '0;
    im_re_sum = '0;
    for (int k = 0; k < PIECES; k++) begin
      re_re_sum += SUM_WIDTH'(re_re[k]) <<< (k * PIECE_WIDTH);
      im_im_sum += SUM_WIDTH'(im_im[k]) <<< (k * PIECE_WIDTH);
      re_im_sum += SUM_WIDTH'(re_im[k]) <<< (k * PIECE_WIDTH);
      im_re_sum += SUM_WIDTH'(im_re[k]) <<< (k * PIECE_WIDTH);
    end
  end

  assign round_constant = SUM_WIDTH'(1) <<< (SHIFT_MIN - 1 + int'(shift_products));

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      sum_re <= re_re_sum + im_im_sum + round_constant;
      sum_im <= im_re_sum - re_im_sum + round_constant;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      sum_re <= re_re_sum - im_im_sum + round_constant;
      sum_im <= re_im_sum + im_re_sum + round_constant;
    end
  end

  // ==========================================================================
  // Shift and saturation
  // ==========================================================================

  logic signed [SUM_WIDTH-1:0] shifted_re;
  logic signed [SUM_WIDTH-1:0] shifted_im;

  assign shifted_re = sum_re >>> (SHIFT_MIN + int'(shift_sums));
  assign shifted_im = sum_im >>> (SHIFT_MIN + int'(shift_sums));

  always_ff @(posedge clk) begin
    p_re <= saturate_bin(48'(shifted_re));
    p_im <= saturate_bin(48'(shifted_im));
  end

endmodule
