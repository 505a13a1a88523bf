// ============================================================================
// fft64.sv    Streaming 64-point radix-2^2 transform
// ============================================================================

module fft64
  import tssb_pkg::*;
#(
  parameter bit INVERSE  = 0,
  parameter int CHANNELS = 1    // 2: two blocks interleaved value by value
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_first,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_first,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  // ==========================================================================
  // Sections
  // ==========================================================================

  // The forward transform runs the stages of length 64, 16 and 4, the inverse
  // transform the same stages in reverse order, each stage as two butterflies
  // and a twiddle product.

  localparam int SECTIONS     = 8;
  localparam int BUTTERFLY_I  = 0;
  localparam int BUTTERFLY_II = 1;
  localparam int TWIDDLE      = 2;

  function automatic int section_kind(input int index);
    int forward_kind [SECTIONS];
    int inverse_kind [SECTIONS];
    forward_kind = '{BUTTERFLY_I, BUTTERFLY_II, TWIDDLE, BUTTERFLY_I, BUTTERFLY_II, TWIDDLE, BUTTERFLY_I, BUTTERFLY_II};
    inverse_kind = '{BUTTERFLY_II, BUTTERFLY_I, TWIDDLE, BUTTERFLY_II, BUTTERFLY_I, TWIDDLE, BUTTERFLY_II, BUTTERFLY_I};
    return INVERSE ? inverse_kind[index] : forward_kind[index];
  endfunction

  // Feedback delay of a butterfly in values of one block, or twiddle length
  function automatic int section_size(input int index);
    int forward_size [SECTIONS];
    int inverse_size [SECTIONS];
    forward_size = '{32, 16, 64, 8, 4, 16, 2, 1};
    inverse_size = '{1, 2, 16, 4, 8, 64, 16, 32};
    return INVERSE ? inverse_size[index] : forward_size[index];
  endfunction

  // Ticks from the input register to the input of a section
  function automatic int section_offset(input int index);
    int offset;
    offset = 0;
    for (int i = 0; i < index; i++) begin
      if (section_kind(i) == TWIDDLE) begin
        offset += MULTIPLIER_LATENCY;
      end else begin
        offset += CHANNELS * section_size(i) + 1;
      end
    end
    return offset;
  endfunction

  localparam int COUNT_BITS = $clog2(POINTS * CHANNELS);
  localparam int END_OFFSET = section_offset(SECTIONS);
  localparam int WARMUP     = END_OFFSET >> COUNT_BITS;

  // ==========================================================================
  // Input register and count
  // ==========================================================================

  // count is the position of the value in the input register, channel in
  // the lowest bit when two channels are interleaved.

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] next_count;
  logic signed [15:0]    input_re;
  logic signed [15:0]    input_im;
  logic signed [15:0]    chain_re [SECTIONS+1];
  logic signed [15:0]    chain_im [SECTIONS+1];

  assign next_count = in_first ? '0 : count + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= next_count;
    end
  end

  // The input register is a vector of its own, not a row of the chain, so
  // that synthesis and the register comparison give its bits one name.
  always_ff @(posedge clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  assign chain_re[0] = input_re;
  assign chain_im[0] = input_im;

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  for (genvar i = 0; i < SECTIONS; i++) begin : g_section
    localparam int KIND   = section_kind(i);
    localparam int SIZE   = section_size(i);
    localparam int OFFSET = section_offset(i);

    if (KIND == TWIDDLE) begin : g_twiddle
      logic [COUNT_BITS-1:0] twiddle_count;
      logic [5:0]            next_position;

      // Taken from count alone, so that in_first does not reach the twiddle
      // table. It differs from next_count only for values that were already
      // inside when in_first moved the block phase.
      assign twiddle_count = count + COUNT_BITS'(1 - OFFSET);
      assign next_position = twiddle_count[COUNT_BITS-1 -: 6];

      fft_twiddle #(
        .LENGTH (SIZE),
        .INVERSE(INVERSE)
      ) u_twiddle (
        .clk          (clk),
        .next_position(next_position),
        .in_re        (chain_re[i]),
        .in_im        (chain_im[i]),
        .out_re       (chain_re[i+1]),
        .out_im       (chain_im[i+1])
      );
    end else begin : g_butterfly
      localparam int BIT   = $clog2(SIZE);
      localparam bit HALVE = !INVERSE || SIZE < 16;
      logic [COUNT_BITS-1:0] section_count;
      logic [5:0]            next_position;
      logic                  second;
      logic                  rotate;

      // Block position of the value that reaches this section at the next tick
      assign section_count = next_count - COUNT_BITS'(OFFSET);
      assign next_position = section_count[COUNT_BITS-1 -: 6];

      always_ff @(posedge clk) begin
        second <= next_position[BIT];
      end

      // The forward -j falls on the later value in the second half of a
      // stage. The inverse +j falls on the difference leaving in the first
      // quarter, which belongs to the second half of the stage before.
      if (KIND == BUTTERFLY_I) begin : g_no_rotation
        assign rotate = 1'b0;
      end else if (INVERSE) begin : g_rotate_output
        always_ff @(posedge clk) begin
          rotate <= !next_position[BIT] && !next_position[BIT+1];
        end
      end else begin : g_rotate_input
        always_ff @(posedge clk) begin
          rotate <= next_position[BIT] && next_position[BIT+1];
        end
      end

      fft_butterfly #(
        .DELAY  (CHANNELS * SIZE),
        .INVERSE(INVERSE),
        .HALVE  (HALVE)
      ) u_butterfly (
        .clk   (clk),
        .second(second),
        .rotate(rotate),
        .in_re (chain_re[i]),
        .in_im (chain_im[i]),
        .out_re(chain_re[i+1]),
        .out_im(chain_im[i+1])
      );
    end
  end

  assign out_re = chain_re[SECTIONS];
  assign out_im = chain_im[SECTIONS];

  // ==========================================================================
  // Output marker
  // ==========================================================================

  // Position 0 leaves once per block period in the phase of the last
  // in_first. The first WARMUP of these after reset carry no block, so they
  // are counted and left unmarked.

  logic                          output_start;
  logic [$clog2(WARMUP + 2)-1:0] warmup;

  assign output_start = next_count == COUNT_BITS'(END_OFFSET);

  always_ff @(posedge clk) begin
    if (reset) begin
      warmup <= '0;
    end else if (warmup == '0) begin
      warmup <= {{($bits(warmup) - 1){1'b0}}, in_first};
    end else if (output_start && warmup <= WARMUP) begin
      warmup <= warmup + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_first <= 1'b0;
    end else begin
      out_first <= output_start && warmup == WARMUP + 1;
    end
  end

endmodule
