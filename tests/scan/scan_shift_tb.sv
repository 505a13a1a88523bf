// ======================================================================
// scan_shift_tb.sv    Shift test of the stitched scan chains
// ======================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD       = 5.0;
  localparam int  CHAINS       = 8;
  localparam int  PATTERN_BITS = 512;
  localparam int  WINDOW_BITS  = 64;

  logic        clock;
  logic        clk_dsp;
  logic        pclk;
  logic        dsp_rst_n;
  logic        presetn;
  logic        fe_upper_valid;
  logic        fe_upper_ready;
  logic [7:0]  fe_upper_i;
  logic [7:0]  fe_upper_q;
  logic        fe_upper_start;
  logic        fe_lower_valid;
  logic        fe_lower_ready;
  logic [7:0]  fe_lower_i;
  logic [7:0]  fe_lower_q;
  logic        fe_lower_start;
  logic        dm_upper_valid;
  logic [9:0]  dm_upper_i;
  logic [9:0]  dm_upper_q;
  logic        dm_lower_valid;
  logic [9:0]  dm_lower_i;
  logic [9:0]  dm_lower_q;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clock ports run at the shift rate in phase
  assign clk_dsp = clock;
  assign pclk    = clock;

  tssb_slice dut (.*);

  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // ====================================================================
  // Shift
  // ====================================================================

  int                lengths [CHAINS];
  int                longest;
  logic [CHAINS-1:0] stream_in  [];
  logic [CHAINS-1:0] stream_out [];
  int                cycles;
  int                failures;

  // Each chain gets its own pseudo-random stream (xorshift32)
  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    logic [31:0] states [CHAINS];

    dsp_rst_n      = 1'b0;
    presetn        = 1'b0;
    fe_upper_valid = 1'b0;
    fe_upper_i     = '0;
    fe_upper_q     = '0;
    fe_upper_start = 1'b0;
    fe_lower_valid = 1'b0;
    fe_lower_i     = '0;
    fe_lower_q     = '0;
    fe_lower_start = 1'b0;
    apb_psel       = 1'b0;
    apb_penable    = 1'b0;
    apb_pwrite     = 1'b0;
    apb_paddr      = '0;
    apb_pwdata     = '0;
    apb_pstrb      = '0;
    apb_pprot      = '0;
    scan_en        = 1'b1;
    scan_in        = '0;
    failures       = 0;

    // Expected flop counts of the chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          lengths[chain] < 1)
        $fatal(1, "no expected length for chain %0d (+length%0d=N)", chain, chain);
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end

    cycles     = longest + PATTERN_BITS;
    stream_in  = new[cycles];
    stream_out = new[cycles];
    for (int chain = 0; chain < CHAINS; chain++)
      states[chain] = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));

    // Sample each output before the next bit goes in, so that a bit fed
    // in cycle k leaves a chain of n flops in cycle k + n
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      stream_out[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        states[chain]           = next_state(states[chain]);
        stream_in[cycle][chain] = states[chain][31];
      end
      scan_in = stream_in[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);

    if (failures == 0)
      $display("SCAN CHECK PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN CHECK FAIL: %0d chains failed", failures);
    $finish;
  end

  // ====================================================================
  // Checks
  // ====================================================================

  // Every SDFH stores its scan input inverted, so a chain of an odd
  // number of flops returns the pattern inverted. The lockup latch adds
  // neither a cycle nor an inversion.
  task automatic check_chain(input int chain);
    int  length;
    int  wrong;
    int  first_wrong;
    int  measured;
    logic invert;

    length      = lengths[chain];
    invert      = length[0];
    wrong       = 0;
    first_wrong = -1;
    for (int cycle = 0; cycle + length < cycles; cycle++) begin
      if (stream_out[cycle + length][chain] !== (stream_in[cycle][chain] ^ invert)) begin
        if (first_wrong < 0)
          first_wrong = cycle;
        wrong++;
      end
    end

    measured = measured_length(chain);
    if (wrong == 0) begin
      $display("chain %0d: %0d flops, %0d bits out as shifted in%s", chain, length,
               cycles - length, invert ? " (inverted)" : "");
    end else begin
      failures++;
      if (measured > 0)
        $error("chain %0d: %0d of %0d bits wrong (first at cycle %0d); pattern found after %0d cycles, expected %0d",
               chain, wrong, cycles - length, first_wrong, measured, length);
      else
        $error("chain %0d: %0d of %0d bits wrong (first at cycle %0d); pattern not found at any length",
               chain, wrong, cycles - length, first_wrong);
    end
  endtask

  // Lag at which the first window of the stream comes out, either polarity
  function automatic int measured_length(input int chain);
    for (int lag = 1; lag + WINDOW_BITS <= cycles; lag++) begin
      logic same    = 1'b1;
      logic flipped = 1'b1;
      for (int bit_index = 0; bit_index < WINDOW_BITS; bit_index++) begin
        same    &= stream_out[lag + bit_index][chain] === stream_in[bit_index][chain];
        flipped &= stream_out[lag + bit_index][chain] === !stream_in[bit_index][chain];
      end
      if (same || flipped)
        return lag;
    end
    return -1;
  endfunction

  // Watchdog
  initial begin
    #(PERIOD * 40000.0);
    $error("watchdog: the shift did not finish");
    $finish;
  end

endmodule
