// ============================================================================
// fft64_tb.sv    Unit testbench of the streaming transform
// ============================================================================

module fft64_tb
  import tssb_pkg::*;
#(
  parameter bit INVERSE  = 0,
  parameter int CHANNELS = 1
);

  localparam int LATENCY    = CHANNELS == 2 ? FFT_LATENCY_INTERLEAVED : FFT_LATENCY;
  localparam int PERIOD     = POINTS * CHANNELS;
  localparam int MAX_VALUES = 1 << 16;
  localparam int RESET_TICKS = 8;

  logic               clk = 1'b0;
  logic               reset;
  logic               in_first;
  logic signed [15:0] in_re;
  logic signed [15:0] in_im;
  logic               out_first;
  logic signed [15:0] out_re;
  logic signed [15:0] out_im;

  fft64 #(
    .INVERSE (INVERSE),
    .CHANNELS(CHANNELS)
  ) dut (
    .clk      (clk),
    .reset    (reset),
    .in_first (in_first),
    .in_re    (in_re),
    .in_im    (in_im),
    .out_first(out_first),
    .out_re   (out_re),
    .out_im   (out_im)
  );

  always #1 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [31:0] stimulus [MAX_VALUES];
  logic [31:0] expected [MAX_VALUES];
  logic [31:0] count_word [1];
  string       folder;
  int          count;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    $readmemh({folder, "/input.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/count.hex"}, count_word);
    count = int'(count_word[0]);
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  // cycle counts falling edges. Inputs set at a falling edge are taken at the
  // next rising edge, and outputs read there were set at the rising edge before.

  int cycle = 0;
  int base = -1;
  int quiet_until = 0;
  int checked = 0;
  int marked = 0;
  int errors = 0;

  task automatic check_outputs();
    int position;
    logic expect_first;
    position = cycle - base - LATENCY;
    expect_first = base >= 0 && position >= 0 && position % PERIOD == 0;
    if (cycle >= quiet_until && out_first !== expect_first) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: out_first %b, expected %b", cycle, out_first, expect_first);
      end
    end
    if (cycle >= quiet_until && expect_first) begin
      marked++;
    end
    if (base >= 0 && position >= 0 && position < count) begin
      checked++;
      if ({out_re, out_im} !== expected[position]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d position %0d: (%0d, %0d), expected (%0d, %0d)", cycle, position,
                   out_re, out_im, $signed(expected[position][31:16]), $signed(expected[position][15:0]));
        end
      end
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    check_outputs();
  endtask

  // ==========================================================================
  // Passes
  // ==========================================================================

  // Each pass resets the transform in mid-stream, idles for a gap that is no
  // multiple of the block period, streams every block back to back and
  // flushes the pipeline with further blocks of random values.

  task automatic run_pass(input int gap);
    int flush;
    reset = 1'b1;
    base = -1;
    for (int i = 0; i < RESET_TICKS; i++) begin
      in_first = 1'b0;
      {in_re, in_im} = $urandom;
      next_cycle();
    end
    reset = 1'b0;
    quiet_until = cycle + 1;
    for (int i = 0; i < gap; i++) begin
      {in_re, in_im} = $urandom;
      next_cycle();
    end
    base = cycle;
    for (int j = 0; j < count; j++) begin
      in_first = j % PERIOD == 0;
      {in_re, in_im} = stimulus[j];
      next_cycle();
    end
    flush = (LATENCY / PERIOD + 2) * PERIOD;
    for (int j = 0; j < flush; j++) begin
      in_first = j % PERIOD == 0;
      {in_re, in_im} = $urandom;
      next_cycle();
    end
  endtask

  initial begin
    reset = 1'b1;
    in_first = 1'b0;
    in_re = '0;
    in_im = '0;
    @(negedge clk);
    run_pass(37);
    run_pass(PERIOD + 5);
    if (count == 0 || checked != 2 * count || marked < 2 * count / PERIOD) begin
      $display("UNIT FAIL fft64 INVERSE=%0d CHANNELS=%0d: %0d values, %0d checked, %0d marks",
               INVERSE, CHANNELS, count, checked, marked);
      $fatal(1);
    end
    if (errors != 0) begin
      $display("UNIT FAIL fft64 INVERSE=%0d CHANNELS=%0d: %0d errors", INVERSE, CHANNELS, errors);
      $fatal(1);
    end
    $display("UNIT PASS fft64 INVERSE=%0d CHANNELS=%0d: %0d values checked, latency %0d",
             INVERSE, CHANNELS, checked, LATENCY);
    $finish;
  end

endmodule
