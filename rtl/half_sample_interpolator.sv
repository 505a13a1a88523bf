// ============================================================================
// half_sample_interpolator.sv    Odd-symbol interpolator of the output stage
// ============================================================================

module half_sample_interpolator
  import tssb_pkg::*;
#(
  parameter int CHANNELS = 1
) (
  input  logic               clk,
  input  logic signed [15:0] sample_re,
  input  logic signed [15:0] sample_im,
  output logic signed [15:0] centre_re,
  output logic signed [15:0] centre_im,
  output logic signed [16:0] between_re,
  output logic signed [16:0] between_im
);

  // Every output belongs to the window whose newest sample entered
  // INTERPOLATOR_LATENCY cycles earlier. The centre is the fourth newest
  // sample of that window, and the value between is halfway between the
  // fourth and the fifth. Interleaved channels take alternate line places.

  localparam int WINDOW = 2 * INTERPOLATOR_TAPS;

  // ==========================================================================
  // Sample line
  // ==========================================================================

  // Even places hold the complement, so each place loads straight from the
  // inverted output of the place before, the only output of the kit's
  // flip-flops. The centre registers below alternate in the same way.

  localparam int PLACES = WINDOW * CHANNELS;

  logic signed [15:0] line_re [PLACES];
  logic signed [15:0] line_im [PLACES];
  logic signed [15:0] tap_re [PLACES];
  logic signed [15:0] tap_im [PLACES];

  always_ff @(posedge clk) begin
    line_re[0] <= ~sample_re;
    line_im[0] <= ~sample_im;
    for (int i = 1; i < PLACES; i++) begin
      line_re[i] <= ~line_re[i-1];
      line_im[i] <= ~line_im[i-1];
    end
  end

  for (genvar i = 0; i < PLACES; i++) begin : g_tap
    assign tap_re[i] = (i % 2 == 0) ? ~line_re[i] : line_re[i];
    assign tap_im[i] = (i % 2 == 0) ? ~line_im[i] : line_im[i];
  end

  // ==========================================================================
  // Pair sums
  // ==========================================================================

  logic signed [16:0] pair_re [INTERPOLATOR_TAPS];
  logic signed [16:0] pair_im [INTERPOLATOR_TAPS];
  logic signed [15:0] centre_re_1;
  logic signed [15:0] centre_im_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INTERPOLATOR_TAPS; i++) begin
      pair_re[i] <= 17'(tap_re[(INTERPOLATOR_TAPS - 1 - i) * CHANNELS]) + 17'(tap_re[(INTERPOLATOR_TAPS + i) * CHANNELS]);
      pair_im[i] <= 17'(tap_im[(INTERPOLATOR_TAPS - 1 - i) * CHANNELS]) + 17'(tap_im[(INTERPOLATOR_TAPS + i) * CHANNELS]);
    end
    centre_re_1 <= ~line_re[(INTERPOLATOR_TAPS - 1) * CHANNELS];
    centre_im_1 <= ~line_im[(INTERPOLATOR_TAPS - 1) * CHANNELS];
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic signed [26:0] product_re [INTERPOLATOR_TAPS];
  logic signed [26:0] product_im [INTERPOLATOR_TAPS];
  logic signed [15:0] centre_re_2;
  logic signed [15:0] centre_im_2;

  always_ff @(posedge clk) begin
    for (int i = 0; i < INTERPOLATOR_TAPS; i++) begin
      product_re[i] <= 27'(pair_re[i]) * 27'(INTERPOLATOR[i]);
      product_im[i] <= 27'(pair_im[i]) * 27'(INTERPOLATOR[i]);
    end
    centre_re_2 <= ~centre_re_1;
    centre_im_2 <= ~centre_im_1;
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  // The rounding constant of the final shift rides on the first partial sum
  logic signed [26:0] inner_re;
  logic signed [26:0] inner_im;
  logic signed [26:0] outer_re;
  logic signed [26:0] outer_im;
  logic signed [26:0] total_re;
  logic signed [26:0] total_im;
  logic signed [15:0] centre_re_3;
  logic signed [15:0] centre_im_3;

  always_ff @(posedge clk) begin
    inner_re <= product_re[0] + product_re[1] + 27'sd512;
    inner_im <= product_im[0] + product_im[1] + 27'sd512;
    outer_re <= product_re[2] + product_re[3];
    outer_im <= product_im[2] + product_im[3];
    centre_re_3 <= ~centre_re_2;
    centre_im_3 <= ~centre_im_2;
  end

  assign total_re = inner_re + outer_re;
  assign total_im = inner_im + outer_im;

  // The last centre register holds what the centre's line place holds
  localparam logic [15:0] CENTRE_COMPLEMENT = {16{(INTERPOLATOR_TAPS - 1) * CHANNELS % 2 == 0}};

  logic signed [15:0] centre_re_4;
  logic signed [15:0] centre_im_4;

  assign centre_re = centre_re_4 ^ CENTRE_COMPLEMENT;
  assign centre_im = centre_im_4 ^ CENTRE_COMPLEMENT;

  always_ff @(posedge clk) begin
    between_re <= total_re[26:10];
    between_im <= total_im[26:10];
    centre_re_4 <= ~centre_re_3;
    centre_im_4 <= ~centre_im_3;
  end

endmodule
