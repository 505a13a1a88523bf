// ======================================================================
// reset_x_tb.sv    Four-state check of control outputs after reset
// ======================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real DSP_PERIOD  = 0.6667;
  localparam real APB_PERIOD  = 10.0;
  localparam real RESET_TIME  = 40.0;
  localparam int  WATCH_TICKS = 400;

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
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  int          failures;

  tssb_slice dut (.*);

  // Clocks
  initial begin
    clk_dsp = 1'b0;
    forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;
  end

  initial begin
    pclk = 1'b0;
    forever #(APB_PERIOD / 2.0) pclk = ~pclk;
  end

  // Control outputs that must be known
  function automatic logic controls_known();
    return !$isunknown({fe_upper_ready, fe_lower_ready, dm_upper_valid,
                        dm_lower_valid, apb_pready, apb_pslverr});
  endfunction

  task automatic expect_known(input string where);
    if (!controls_known()) begin
      failures++;
      $error("control output unknown %s: ready %b %b valid %b %b pready %b pslverr %b",
             where, fe_upper_ready, fe_lower_ready, dm_upper_valid,
             dm_lower_valid, apb_pready, apb_pslverr);
    end
  endtask

  initial begin
    failures       = 0;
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
    scan_en        = 1'b0;
    scan_in        = '0;

    // Both resets at their minimum length
    #(RESET_TIME);
    dsp_rst_n = 1'b1;
    presetn   = 1'b1;

    // Synchronizers release within two cycles of each clock
    repeat (3) @(posedge pclk);
    expect_known("after the reset synchronizers");

    repeat (WATCH_TICKS) begin
      @(negedge clk_dsp);
      expect_known("while idle after reset");
    end

    // One register read through the handshake
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      expect_known("during a register read");
    end while (apb_pready !== 1'b1 && failures == 0);
    if ($isunknown(apb_prdata)) begin
      failures++;
      $error("CONTROL read data unknown: %h", apb_prdata);
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;

    repeat (10) @(posedge pclk);
    expect_known("after the read");

    if (failures == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #(20000.0);
    $error("watchdog: the register read did not complete");
    $finish;
  end

endmodule
