// ============================================================================
// complex_multiplier.sv    Pipelined complex product, rounded and saturated
// ============================================================================

module complex_multiplier
  import tssb_pkg::*;
#(
  parameter int A_WIDTH     = 16,
  parameter int B_WIDTH     = 16,
  parameter int B_SUM_WIDTH = B_WIDTH + 1,
  parameter bit CONJUGATE   = 0,    // a conj(b) in place of a b
  parameter int SHIFT_MIN   = 15,   // rounding shift with shift at zero
  parameter int SHIFT_BITS  = 0     // zero for a fixed shift
) (
  input  logic                                      clk,
  input  logic signed [A_WIDTH-1:0]                 a_re,
  input  logic signed [A_WIDTH-1:0]                 a_im,
  input  logic signed [A_WIDTH:0]                   a_sum,     // a_re + a_im
  input  logic signed [B_WIDTH-1:0]                 b_re,
  input  logic signed [B_SUM_WIDTH-1:0]             b_plus,    // b_re + b_im
  input  logic signed [B_SUM_WIDTH-1:0]             b_minus,   // b_re - b_im
  input  logic [(SHIFT_BITS > 0 ? SHIFT_BITS : 1)-1:0] shift,
  output logic signed [15:0]                        p_re,
  output logic signed [15:0]                        p_im
);

  // Three real products in place of four, with the same exact sums:
  //   k0 = b_re a_sum,  k1 = a_re b_minus,  k2 = a_im b_plus
  //   re = k0 - k2,  im = k0 - k1
  // For a conj(b), b_plus and b_minus trade places.

  localparam int SUM_WIDTH   = A_WIDTH + B_WIDTH + 1;
  localparam int PIECE_LIMIT = 6;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The narrower factor of each product is cut into pieces of at most 6 bits,
  // so that a stage holds a multiplier of 17 by 7 bits at most and no long
  // carry chain. The top piece carries the sign.

  localparam bit CUT_A       = B_SUM_WIDTH > A_WIDTH;
  localparam int OPERAND_MAX = A_WIDTH + 1 > B_SUM_WIDTH ? A_WIDTH + 1 : B_SUM_WIDTH;

  logic signed [B_SUM_WIDTH-1:0] b_first;
  logic signed [B_SUM_WIDTH-1:0] b_second;
  logic signed [OPERAND_MAX-1:0] full_operand [3];
  logic signed [OPERAND_MAX-1:0] cut_operand  [3];
  logic signed [SUM_WIDTH-1:0]   product      [3];

  assign b_first  = CONJUGATE ? b_plus : b_minus;
  assign b_second = CONJUGATE ? b_minus : b_plus;

  assign full_operand[0] = OPERAND_MAX'(a_sum);
  assign cut_operand[0]  = OPERAND_MAX'(b_re);

  if (CUT_A) begin : g_cut_a
    assign full_operand[1] = OPERAND_MAX'(b_first);
    assign full_operand[2] = OPERAND_MAX'(b_second);
    assign cut_operand[1]  = OPERAND_MAX'(a_re);
    assign cut_operand[2]  = OPERAND_MAX'(a_im);
  end else begin : g_cut_b
    assign full_operand[1] = OPERAND_MAX'(a_re);
    assign full_operand[2] = OPERAND_MAX'(a_im);
    assign cut_operand[1]  = OPERAND_MAX'(b_first);
    assign cut_operand[2]  = OPERAND_MAX'(b_second);
  end

  for (genvar n = 0; n < 3; n++) begin : g_product
    localparam int FULL_WIDTH    = n == 0 ? A_WIDTH + 1 : CUT_A ? B_SUM_WIDTH : A_WIDTH;
    localparam int CUT_WIDTH     = n == 0 ? B_WIDTH : CUT_A ? A_WIDTH : B_SUM_WIDTH;
    localparam int PIECES        = (CUT_WIDTH + PIECE_LIMIT - 1) / PIECE_LIMIT;
    localparam int PIECE_WIDTH   = CUT_WIDTH / PIECES;
    localparam int TOP_WIDTH     = CUT_WIDTH - (PIECES - 1) * PIECE_WIDTH;
    localparam int PIECE_BITS    = TOP_WIDTH > PIECE_WIDTH ? TOP_WIDTH : PIECE_WIDTH + 1;

    // The product of an unsigned low piece needs no extra sign bit
    localparam int PRODUCT_WIDTH = FULL_WIDTH + (TOP_WIDTH > PIECE_WIDTH ? TOP_WIDTH : PIECE_WIDTH);

    logic signed [FULL_WIDTH-1:0]    full;
    logic signed [PIECE_BITS-1:0]    piece         [PIECES];
    logic signed [PRODUCT_WIDTH-1:0] piece_product [PIECES];

    assign full = full_operand[n][FULL_WIDTH-1:0];

    for (genvar k = 0; k < PIECES; k++) begin : g_piece
      if (k == PIECES - 1) begin : g_top
        assign piece[k] = $signed(cut_operand[n][CUT_WIDTH-1 -: TOP_WIDTH]);
      end else begin : g_low
        assign piece[k] = $signed({1'b0, cut_operand[n][k*PIECE_WIDTH +: PIECE_WIDTH]});
      end

      always_ff @(posedge clk) begin
        piece_product[k] <= full * piece[k];
      end
    end

    always_comb begin
      product[n] = '0;
      for (int k = 0; k < PIECES; k++) begin
        product[n] += SUM_WIDTH'(piece_product[k]) <<< (k * PIECE_WIDTH);
      end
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

  logic signed [SUM_WIDTH-1:0] round_constant;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign round_constant = SUM_WIDTH'(1) <<< (SHIFT_MIN - 1 + int'(shift_products));

  always_ff @(posedge clk) begin
    sum_re <= product[0] - product[2] + round_constant;
    sum_im <= product[0] - product[1] + round_constant;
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
