// ============================================================================
// combiner_tb.sv    Unit testbench of the combiner
// ============================================================================

module combiner_tb;

  import tssb_pkg::*;

  localparam int MAX_BINS = 1 << 16;

  logic               clk = 1'b0;
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] mirror_re;
  logic signed [15:0] mirror_im;
  logic signed [15:0] other_re;
  logic signed [15:0] other_im;
  logic signed [10:0] dispersion_re;
  logic signed [10:0] dispersion_im;
  logic [1:0]         dispersion_shift;
  logic signed [15:0] c1_re;
  logic signed [15:0] c1_im;
  logic signed [15:0] c2_re;
  logic signed [15:0] c2_im;
  logic               other_valid;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;

  combiner dut (.*);

  always #1 clk = !clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [184:0] stimulus [MAX_BINS];
  logic [31:0]  expected [MAX_BINS];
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

  task automatic drive(input logic [184:0] value);
    {own_re, own_im, mirror_re, mirror_im, other_re, other_im, c1_re, c1_im, c2_re, c2_im,
     dispersion_re, dispersion_im, dispersion_shift, other_valid} = value;
  endtask

  initial begin
    drive('0);
    for (int i = 0; i < 5; i++) begin
      @(negedge clk);
      drive({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    end
    for (int cycle = 0; cycle < count + COMBINER_LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle < count) begin
        drive(stimulus[cycle]);
      end else begin
        drive({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
      end
      if (cycle >= COMBINER_LATENCY) begin
        checked++;
        if ({y_re, y_im} !== expected[cycle - COMBINER_LATENCY]) begin
          errors++;
          if (errors <= 10) begin
            $display("bin %0d: (%0d, %0d), expected (%0d, %0d)", cycle - COMBINER_LATENCY, y_re, y_im,
                     $signed(expected[cycle - COMBINER_LATENCY][31:16]),
                     $signed(expected[cycle - COMBINER_LATENCY][15:0]));
          end
        end
      end
    end
    if (count == 0 || checked != count || errors != 0) begin
      $display("UNIT FAIL combiner: %0d bins, %0d checked, %0d errors", count, checked, errors);
      $fatal(1);
    end
    $display("UNIT PASS combiner: %0d bins checked, latency %0d", checked, COMBINER_LATENCY);
    $finish;
  end

endmodule
