// ============================================================================
// fft_butterfly.sv    Radix-2 butterfly with single-path feedback delay
// ============================================================================

module fft_butterfly
  import tssb_pkg::*;
#(
  parameter int DELAY   = 32,   // feedback delay in ticks
  parameter bit INVERSE = 0,
  parameter bit HALVE   = 1
) (
  input  logic               clk,
  input  logic               second,    // in is the later value of its pair
  input  logic               rotate,    // forward: in times -j, inverse: delayed difference times +j
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // ==========================================================================
  // Feedback delay
  // ==========================================================================

  // The first value of a pair waits here for the second. The difference of
  // the pair then waits here while the next first values arrive.

  // Alternate places hold the complement, the last place always one of them.
  // Each place then loads straight from the inverted output of the place
  // before, the only output of the kit's flip-flops.

  localparam logic [15:0] FIRST_COMPLEMENT = {16{DELAY % 2 == 1}};

  logic signed [15:0] delay_re [DELAY];
  logic signed [15:0] delay_im [DELAY];
  logic signed [15:0] early_re;
  logic signed [15:0] early_im;

  assign early_re = ~delay_re[DELAY-1];
  assign early_im = ~delay_im[DELAY-1];

  // ==========================================================================
  // Sum and difference
  // ==========================================================================

  logic               rotate_input;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;

  assign rotate_input = !INVERSE && rotate;

  // -j (re, im) is (im, -re), folded into the adders. One adder serves
  // each sum or difference, with the operands swapped and the sign of the
  // imaginary one chosen ahead of it.
  logic signed [17:0] across_re;
  logic signed [17:0] across_im;

  assign across_re = 18'(rotate_input ? in_im : in_re);
  assign across_im = 18'(rotate_input ? in_re : in_im);

  always_comb begin
    sum_re = 18'(early_re) + across_re;
    sum_im = 18'(early_im) + (across_im ^ {18{rotate_input}}) + 18'(rotate_input);
    difference_re = 18'(early_re) - across_re;
    difference_im = 18'(early_im) + (across_im ^ {18{!rotate_input}}) + 18'(!rotate_input);
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  logic signed [15:0] scaled_sum_re;
  logic signed [15:0] scaled_sum_im;
  logic signed [15:0] scaled_difference_re;
  logic signed [15:0] scaled_difference_im;

  if (HALVE) begin : g_halve
    assign scaled_sum_re = saturate_bin(48'((sum_re + 18'sd1) >>> 1));
    assign scaled_sum_im = saturate_bin(48'((sum_im + 18'sd1) >>> 1));
    assign scaled_difference_re = saturate_bin(48'((difference_re + 18'sd1) >>> 1));
    assign scaled_difference_im = saturate_bin(48'((difference_im + 18'sd1) >>> 1));
  end else begin : g_full
    assign scaled_sum_re = saturate_bin(48'(sum_re));
    assign scaled_sum_im = saturate_bin(48'(sum_im));
    assign scaled_difference_re = saturate_bin(48'(difference_re));
    assign scaled_difference_im = saturate_bin(48'(difference_im));
  end

  // ==========================================================================
  // Delayed difference
  // ==========================================================================

  logic signed [15:0] leaving_re;
  logic signed [15:0] leaving_im;

  // +j (re, im) is (-im, re), and -im can overflow
  if (INVERSE) begin : g_rotate_output
    logic signed [15:0] negated_im;
    assign negated_im = saturate_bin(-48'(early_im));
    assign leaving_re = rotate ? negated_im : early_re;
    assign leaving_im = rotate ? early_re : early_im;
  end else begin : g_plain_output
    assign leaving_re = early_re;
    assign leaving_im = early_im;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    delay_re[0] <= FIRST_COMPLEMENT ^ (second ? scaled_difference_re : in_re);
    delay_im[0] <= FIRST_COMPLEMENT ^ (second ? scaled_difference_im : in_im);
    out_re <= second ? scaled_sum_re : leaving_re;
    out_im <= second ? scaled_sum_im : leaving_im;
  end

  for (genvar i = 1; i < DELAY; i++) begin : g_delay
    always_ff @(posedge clk) begin
      delay_re[i] <= ~delay_re[i-1];
      delay_im[i] <= ~delay_im[i-1];
    end
  end

endmodule
