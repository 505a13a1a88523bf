// ============================================================================
// combiner.sv    Dispersion product and cross-term cancellation per bin
// ============================================================================

module combiner
  import tssb_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] own_re,
  input  logic signed [15:0] own_im,
  input  logic signed [15:0] mirror_re,
  input  logic signed [15:0] mirror_im,
  input  logic signed [15:0] other_re,
  input  logic signed [15:0] other_im,
  input  logic signed [10:0] dispersion_re,
  input  logic signed [10:0] dispersion_im,
  input  logic [1:0]         dispersion_shift,
  input  logic signed [15:0] c1_re,
  input  logic signed [15:0] c1_im,
  input  logic signed [15:0] c2_re,
  input  logic signed [15:0] c2_im,
  input  logic               other_valid,
  output logic signed [15:0] y_re,
  output logic signed [15:0] y_im
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic signed [15:0] own_re_q;
  logic signed [15:0] own_im_q;
  logic signed [16:0] own_sum_q;
  logic signed [15:0] mirror_re_q;
  logic signed [16:0] mirror_plus_q;
  logic signed [16:0] mirror_minus_q;
  logic signed [15:0] other_re_q;
  logic signed [16:0] other_plus_q;
  logic signed [16:0] other_minus_q;
  logic signed [10:0] dispersion_re_q;
  logic signed [11:0] dispersion_plus_q;
  logic signed [11:0] dispersion_minus_q;
  logic [1:0]         dispersion_shift_q;
  logic signed [15:0] c1_re_q;
  logic signed [15:0] c1_im_q;
  logic signed [16:0] c1_sum_q;
  logic signed [15:0] c2_re_q;
  logic signed [15:0] c2_im_q;
  logic signed [16:0] c2_sum_q;
  logic               other_valid_q;

  // The operand sums of the three products are formed here, ahead of the
  // multipliers, whose first stage has no time for them.
  always_ff @(posedge clk) begin
    own_re_q <= own_re;
    own_im_q <= own_im;
    own_sum_q <= 17'(own_re) + 17'(own_im);
    mirror_re_q <= mirror_re;
    mirror_plus_q <= 17'(mirror_re) + 17'(mirror_im);
    mirror_minus_q <= 17'(mirror_re) - 17'(mirror_im);
    other_re_q <= other_re;
    other_plus_q <= 17'(other_re) + 17'(other_im);
    other_minus_q <= 17'(other_re) - 17'(other_im);
    dispersion_re_q <= dispersion_re;
    dispersion_plus_q <= 12'(dispersion_re) + 12'(dispersion_im);
    dispersion_minus_q <= 12'(dispersion_re) - 12'(dispersion_im);
    dispersion_shift_q <= dispersion_shift;
    c1_re_q <= c1_re;
    c1_im_q <= c1_im;
    c1_sum_q <= 17'(c1_re) + 17'(c1_im);
    c2_re_q <= c2_re;
    c2_im_q <= c2_im;
    c2_sum_q <= 17'(c2_re) + 17'(c2_im);
    other_valid_q <= other_valid;
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [15:0] dispersion_product_re;
  logic signed [15:0] dispersion_product_im;
  logic signed [15:0] image_product_re;
  logic signed [15:0] image_product_im;
  logic signed [15:0] beat_product_re;
  logic signed [15:0] beat_product_im;

  // D X rounded by 10 - shift, which is 7 + (3 - shift)
  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (DISPERSION_WIDTH),
    .CONJUGATE (0),
    .SHIFT_MIN (7),
    .SHIFT_BITS(SHIFT_WIDTH)
  ) u_dispersion (
    .clk    (clk),
    .a_re   (own_re_q),
    .a_im   (own_im_q),
    .a_sum  (own_sum_q),
    .b_re   (dispersion_re_q),
    .b_plus (dispersion_plus_q),
    .b_minus(dispersion_minus_q),
    .shift  (~dispersion_shift_q),
    .p_re   (dispersion_product_re),
    .p_im   (dispersion_product_im)
  );

  // C1 conj(X_o(mk))
  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .CONJUGATE (1),
    .SHIFT_MIN (15),
    .SHIFT_BITS(0)
  ) u_image (
    .clk    (clk),
    .a_re   (c1_re_q),
    .a_im   (c1_im_q),
    .a_sum  (c1_sum_q),
    .b_re   (mirror_re_q),
    .b_plus (mirror_plus_q),
    .b_minus(mirror_minus_q),
    .shift  (1'b0),
    .p_re   (image_product_re),
    .p_im   (image_product_im)
  );

  // C2 X_o(k)
  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .CONJUGATE (0),
    .SHIFT_MIN (15),
    .SHIFT_BITS(0)
  ) u_beat (
    .clk    (clk),
    .a_re   (c2_re_q),
    .a_im   (c2_im_q),
    .a_sum  (c2_sum_q),
    .b_re   (other_re_q),
    .b_plus (other_plus_q),
    .b_minus(other_minus_q),
    .shift  (1'b0),
    .p_re   (beat_product_re),
    .p_im   (beat_product_im)
  );

  // ==========================================================================
  // Cross-term validity
  // ==========================================================================

  logic [MULTIPLIER_LATENCY-1:0] valid_delay;
  logic                          products_valid;

  always_ff @(posedge clk) begin
    valid_delay <= {valid_delay[MULTIPLIER_LATENCY-2:0], other_valid_q};
  end

  assign products_valid = valid_delay[MULTIPLIER_LATENCY-1];

  // ==========================================================================
  // Image subtraction
  // ==========================================================================

  logic signed [15:0] image_re;
  logic signed [15:0] image_im;
  logic signed [15:0] partial_re;
  logic signed [15:0] partial_im;
  logic signed [15:0] beat_re;
  logic signed [15:0] beat_im;

  assign image_re = products_valid ? image_product_re : '0;
  assign image_im = products_valid ? image_product_im : '0;

  always_ff @(posedge clk) begin
    partial_re <= saturate_bin(48'(dispersion_product_re) - 48'(image_re));
    partial_im <= saturate_bin(48'(dispersion_product_im) - 48'(image_im));
    beat_re <= products_valid ? beat_product_re : '0;
    beat_im <= products_valid ? beat_product_im : '0;
  end

  // ==========================================================================
  // Beat subtraction
  // ==========================================================================

  always_ff @(posedge clk) begin
    y_re <= saturate_bin(48'(partial_re) - 48'(beat_re));
    y_im <= saturate_bin(48'(partial_im) - 48'(beat_im));
  end

endmodule
