// ============================================================================
// update_engine.sv    Block LMS coefficient update per bin
// ============================================================================

module update_engine
  import tssb_pkg::*;
(
  input  logic               clk,
  input  logic signed [15:0] error_re,
  input  logic signed [15:0] error_im,
  input  logic signed [15:0] mirror_re,
  input  logic signed [15:0] mirror_im,
  input  logic signed [15:0] other_re,
  input  logic signed [15:0] other_im,
  input  logic signed [15:0] c1_re,
  input  logic signed [15:0] c1_im,
  input  logic signed [15:0] c2_re,
  input  logic signed [15:0] c2_im,
  input  logic [3:0]         step,
  output logic signed [15:0] new_c1_re,
  output logic signed [15:0] new_c1_im,
  output logic signed [15:0] new_c2_re,
  output logic signed [15:0] new_c2_im
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic signed [15:0] error_re_q;
  logic signed [15:0] error_im_q;
  logic signed [16:0] error_sum_q;
  logic signed [15:0] mirror_re_q;
  logic signed [16:0] mirror_plus_q;
  logic signed [16:0] mirror_minus_q;
  logic signed [15:0] other_re_q;
  logic signed [16:0] other_plus_q;
  logic signed [16:0] other_minus_q;
  logic [3:0]         step_q;

  // The operand sums are formed here, ahead of the multipliers, whose first
  // stage has no time for them. Both products share the sum of the error.
  always_ff @(posedge clk) begin
    error_re_q <= error_re;
    error_im_q <= error_im;
    error_sum_q <= 17'(error_re) + 17'(error_im);
    mirror_re_q <= mirror_re;
    mirror_plus_q <= 17'(mirror_re) + 17'(mirror_im);
    mirror_minus_q <= 17'(mirror_re) - 17'(mirror_im);
    other_re_q <= other_re;
    other_plus_q <= 17'(other_re) + 17'(other_im);
    other_minus_q <= 17'(other_re) - 17'(other_im);
    step_q <= step;
  end

  // ==========================================================================
  // Coefficient delay
  // ==========================================================================

  // The old coefficients wait for the increments, input register included
  localparam int COEFFICIENT_DELAY = MULTIPLIER_LATENCY + 1;

  // Alternate places hold the complement, the last place always one of them.
  // Each place then loads straight from the inverted output of the place
  // before, the only output of the kit's flip-flops.

  localparam logic [15:0] FIRST_COMPLEMENT = {16{COEFFICIENT_DELAY % 2 == 1}};

  logic signed [15:0] c1_re_delay [COEFFICIENT_DELAY];
  logic signed [15:0] c1_im_delay [COEFFICIENT_DELAY];
  logic signed [15:0] c2_re_delay [COEFFICIENT_DELAY];
  logic signed [15:0] c2_im_delay [COEFFICIENT_DELAY];
  logic signed [15:0] c1_re_old;
  logic signed [15:0] c1_im_old;
  logic signed [15:0] c2_re_old;
  logic signed [15:0] c2_im_old;

  always_ff @(posedge clk) begin
    c1_re_delay[0] <= FIRST_COMPLEMENT ^ c1_re;
    c1_im_delay[0] <= FIRST_COMPLEMENT ^ c1_im;
    c2_re_delay[0] <= FIRST_COMPLEMENT ^ c2_re;
    c2_im_delay[0] <= FIRST_COMPLEMENT ^ c2_im;
  end

  for (genvar i = 1; i < COEFFICIENT_DELAY; i++) begin : g_delay
    always_ff @(posedge clk) begin
      c1_re_delay[i] <= ~c1_re_delay[i-1];
      c1_im_delay[i] <= ~c1_im_delay[i-1];
      c2_re_delay[i] <= ~c2_re_delay[i-1];
      c2_im_delay[i] <= ~c2_im_delay[i-1];
    end
  end

  assign c1_re_old = ~c1_re_delay[COEFFICIENT_DELAY-1];
  assign c1_im_old = ~c1_im_delay[COEFFICIENT_DELAY-1];
  assign c2_re_old = ~c2_re_delay[COEFFICIENT_DELAY-1];
  assign c2_im_old = ~c2_im_delay[COEFFICIENT_DELAY-1];

  // ==========================================================================
  // Increments
  // ==========================================================================

  logic signed [15:0] image_step_re;
  logic signed [15:0] image_step_im;
  logic signed [15:0] beat_step_re;
  logic signed [15:0] beat_step_im;

  // E X_o(mk) rounded by 8 + m
  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .CONJUGATE (0),
    .SHIFT_MIN (8),
    .SHIFT_BITS(STEP_WIDTH)
  ) u_image (
    .clk    (clk),
    .a_re   (error_re_q),
    .a_im   (error_im_q),
    .a_sum  (error_sum_q),
    .b_re   (mirror_re_q),
    .b_plus (mirror_plus_q),
    .b_minus(mirror_minus_q),
    .shift  (step_q),
    .p_re   (image_step_re),
    .p_im   (image_step_im)
  );

  // E conj(X_o(k)) rounded by 8 + m
  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (16),
    .CONJUGATE (1),
    .SHIFT_MIN (8),
    .SHIFT_BITS(STEP_WIDTH)
  ) u_beat (
    .clk    (clk),
    .a_re   (error_re_q),
    .a_im   (error_im_q),
    .a_sum  (error_sum_q),
    .b_re   (other_re_q),
    .b_plus (other_plus_q),
    .b_minus(other_minus_q),
    .shift  (step_q),
    .p_re   (beat_step_re),
    .p_im   (beat_step_im)
  );

  // ==========================================================================
  // Coefficient sums
  // ==========================================================================

  always_ff @(posedge clk) begin
    new_c1_re <= saturate_bin(48'(c1_re_old) + 48'(image_step_re));
    new_c1_im <= saturate_bin(48'(c1_im_old) + 48'(image_step_im));
    new_c2_re <= saturate_bin(48'(c2_re_old) + 48'(beat_step_re));
    new_c2_im <= saturate_bin(48'(c2_im_old) + 48'(beat_step_im));
  end

endmodule
