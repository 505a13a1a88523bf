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

  logic signed [11:0] table_re [POINTS];
  logic signed [11:0] table_im [POINTS];

  for (genvar p = 0; p < POINTS; p++) begin : g_table
    localparam int INDEX = twiddle_index(p, LENGTH);
    localparam int IMAGINARY = INVERSE ? -TWIDDLE_SIN[INDEX] : TWIDDLE_SIN[INDEX];
    assign table_re[p] = 12'(TWIDDLE_COS[INDEX]);
    assign table_im[p] = 12'(IMAGINARY);
  end

  logic signed [11:0] twiddle_re;
  logic signed [11:0] twiddle_im;

  always_ff @(posedge clk) begin
    twiddle_re <= table_re[next_position];
    twiddle_im <= table_im[next_position];
  end

  // ==========================================================================
  // Product
  // ==========================================================================

  complex_multiplier #(
    .A_WIDTH   (16),
    .B_WIDTH   (TWIDDLE_WIDTH),
    .CONJUGATE (0),
    .SHIFT_MIN (10),
    .SHIFT_BITS(0)
  ) u_multiplier (
    .clk  (clk),
    .a_re (in_re),
    .a_im (in_im),
    .b_re (twiddle_re),
    .b_im (twiddle_im),
    .shift(1'b0),
    .p_re (out_re),
    .p_im (out_im)
  );

endmodule
