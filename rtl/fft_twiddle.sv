// ============================================================================
// fft_twiddle.sv    Twiddle factor product between radix-2^2 stages
// ============================================================================

module fft_twiddle
  import tssb_pkg::*;
#(
  parameter int LENGTH  = 64,   // sub-transform length
  parameter bit INVERSE = 0
) (
  input  logic               clk,
  input  logic [5:0]         next_position,   // block position of the value on in at the next tick
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // ==========================================================================
  // Twiddle by position
  // ==========================================================================

  // The table also holds the sum and the difference of the real and imaginary
  // parts. Neither exceeds 1448 in magnitude, so both keep the twiddle width.
  logic signed [11:0] table_re    [POINTS];
  logic signed [11:0] table_plus  [POINTS];
  logic signed [11:0] table_minus [POINTS];

  for (genvar p = 0; p < POINTS; p++) begin : g_table
    localparam int INDEX = twiddle_index(p, LENGTH);
    localparam int IMAGINARY = INVERSE ? -TWIDDLE_SIN[INDEX] : TWIDDLE_SIN[INDEX];
    assign table_re[p] = 12'(TWIDDLE_COS[INDEX]);
    assign table_plus[p] = 12'(TWIDDLE_COS[INDEX] + IMAGINARY);
    assign table_minus[p] = 12'(TWIDDLE_COS[INDEX] - IMAGINARY);
  end

  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_plus;
  logic signed [11:0] twiddle_minus;

  always_ff @(posedge clk) begin
    twiddle_re <= table_re[next_position];
    twiddle_plus <= table_plus[next_position];
    twiddle_minus <= table_minus[next_position];
  end

  // ==========================================================================
  // Product
  // ==========================================================================

  logic signed [16:0] in_sum;

  assign in_sum = 17'(in_re) + 17'(in_im);

  complex_multiplier #(
    .A_WIDTH    (16),
    .B_WIDTH    (TWIDDLE_WIDTH),
    .B_SUM_WIDTH(TWIDDLE_WIDTH),
    .CONJUGATE  (0),
    .SHIFT_MIN  (10),
    .SHIFT_BITS (0)
  ) u_multiplier (
    .clk    (clk),
    .a_re   (in_re),
    .a_im   (in_im),
    .a_sum  (in_sum),
    .b_re   (twiddle_re),
    .b_plus (twiddle_plus),
    .b_minus(twiddle_minus),
    .shift  (1'b0),
    .p_re   (out_re),
    .p_im   (out_im)
  );

endmodule
