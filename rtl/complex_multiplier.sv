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

  localparam int LOW_WIDTH    = B_WIDTH / 2;
  localparam int HIGH_WIDTH   = B_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT  = A_WIDTH + LOW_WIDTH + 1;
  localparam int HIGH_PRODUCT = A_WIDTH + HIGH_WIDTH;
  localparam int SUM_WIDTH    = A_WIDTH + B_WIDTH + 1;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each real product is split at the middle of b, so that a stage holds a
  // multiplier of half the width and no long carry chain.

  logic signed [LOW_WIDTH:0]      b_re_low;
  logic signed [LOW_WIDTH:0]      b_im_low;
  logic signed [HIGH_WIDTH-1:0]   b_re_high;
  logic signed [HIGH_WIDTH-1:0]   b_im_high;

  assign b_re_low = $signed({1'b0, b_re[LOW_WIDTH-1:0]});
  assign b_im_low = $signed({1'b0, b_im[LOW_WIDTH-1:0]});
  assign b_re_high = b_re[B_WIDTH-1:LOW_WIDTH];
  assign b_im_high = b_im[B_WIDTH-1:LOW_WIDTH];

  logic signed [LOW_PRODUCT-1:0]  re_re_low;
  logic signed [LOW_PRODUCT-1:0]  im_im_low;
  logic signed [LOW_PRODUCT-1:0]  re_im_low;
  logic signed [LOW_PRODUCT-1:0]  im_re_low;
  logic signed [HIGH_PRODUCT-1:0] re_re_high;
  logic signed [HIGH_PRODUCT-1:0] im_im_high;
  logic signed [HIGH_PRODUCT-1:0] re_im_high;
  logic signed [HIGH_PRODUCT-1:0] im_re_high;

  always_ff @(posedge clk) begin
    re_re_low <= a_re * b_re_low;
    im_im_low <= a_im * b_im_low;
    re_im_low <= a_re * b_im_low;
    im_re_low <= a_im * b_re_low;
    re_re_high <= a_re * b_re_high;
    im_im_high <= a_im * b_im_high;
    re_im_high <= a_re * b_im_high;
    im_re_high <= a_im * b_re_high;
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

  logic signed [SUM_WIDTH-1:0] re_re;
  logic signed [SUM_WIDTH-1:0] im_im;
  logic signed [SUM_WIDTH-1:0] re_im;
  logic signed [SUM_WIDTH-1:0] im_re;
  logic signed [SUM_WIDTH-1:0] round_constant;

  assign re_re = (SUM_WIDTH'(re_re_high) <<< LOW_WIDTH) + SUM_WIDTH'(re_re_low);
  assign im_im = (SUM_WIDTH'(im_im_high) <<< LOW_WIDTH) + SUM_WIDTH'(im_im_low);
  assign re_im = (SUM_WIDTH'(re_im_high) <<< LOW_WIDTH) + SUM_WIDTH'(re_im_low);
  assign im_re = (SUM_WIDTH'(im_re_high) <<< LOW_WIDTH) + SUM_WIDTH'(im_re_low);
  assign round_constant = SUM_WIDTH'(1) <<< (SHIFT_MIN - 1 + int'(shift_products));

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  if (CONJUGATE) begin : g_conjugate
    always_ff @(posedge clk) begin
      sum_re <= re_re + im_im + round_constant;
      sum_im <= im_re - re_im + round_constant;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      sum_re <= re_re - im_im + round_constant;
      sum_im <= re_im + im_re + round_constant;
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
