// ============================================================================
// update_engine_tb.sv    Unit testbench of the update engine
// ============================================================================

module update_engine_tb;

  import tssb_pkg::*;

  localparam int MAX_BINS = 1 << 16;

  logic               clk = 1'b0;
  logic signed [15:0] error_re;
  logic signed [15:0] error_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;
  logic signed [15:0] other_re;
  logic signed [15:0] other_im;
  logic signed [15:0] c1_re;
  logic signed [15:0] c1_im;
  logic signed [15:0] c2_re;
  logic signed [15:0] c2_im;
  logic [3:0]         step;
  logic signed [15:0] new_c1_re;
  logic signed [15:0] new_c1_im;
  logic signed [15:0] new_c2_re;
  logic signed [15:0] new_c2_im;

  update_engine dut (.*);

  always #1 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [163:0] stimulus [MAX_BINS];
  logic [63:0]  expected [MAX_BINS];
  logic [31:0]  count_word [1];
  string        folder;
  int           count;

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
  // Stream and check
  // ==========================================================================

  int errors = 0;
  int checked = 0;

  task automatic drive(input logic [163:0] value);
    {error_re, error_im, mirror_re, mirror_im, other_re, other_im, c1_re, c1_im, c2_re, c2_im, step} = value;
  endtask

  initial begin
    drive('0);
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      drive({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
    for (int cycle = 0; cycle < count + UPDATE_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle < count) begin
        drive(stimulus[cycle]);
      end else begin
        drive({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
      if (cycle >= UPDATE_LATENCY) begin
        checked++;
        if ({new_c1_re, new_c1_im, new_c2_re, new_c2_im} !== expected[cycle - UPDATE_LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("bin %0d: %h, expected %h", cycle - UPDATE_LATENCY,
                     {new_c1_re, new_c1_im, new_c2_re, new_c2_im}, expected[cycle - UPDATE_LATENCY]);
          end
        end
      end
    end
    if (count == 0 || checked != count || errors != 0) begin
      $display("UNIT FAIL update_engine: %0d bins, %0d checked, %0d errors", count, checked, errors);
      $fatal(1);
    end
    $display("UNIT PASS update_engine: %0d bins checked, latency %0d", checked, UPDATE_LATENCY);
    $finish;
  end

endmodule
