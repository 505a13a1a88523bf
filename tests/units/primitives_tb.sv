// ======================================================================
// primitives_tb.sv    Unit test of wrappers, synchronizer and clock gate
// ======================================================================

`timescale 1ns/1ps

module primitives_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #1 clk = ~clk;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ====================================================================
  // Single-port wrapper
  // ====================================================================

  logic        sp_read;
  logic        sp_write;
  logic [7:0]  sp_address;
  logic [31:0] sp_write_data;
  logic [31:0] sp_read_data;

  mem_sp_256x32 u_sp (
    .clk          (clk),
    .read_enable  (sp_read),
    .write_enable (sp_write),
    .address      (sp_address),
    .write_data   (sp_write_data),
    .read_data    (sp_read_data)
  );

  task automatic sp_cycle(input bit read, input bit write, input logic [7:0] address, input logic [31:0] data);
    sp_read       = read;
    sp_write      = write;
    sp_address    = address;
    sp_write_data = data;
    @(negedge clk);
  endtask

  // ====================================================================
  // Two-port wrapper
  // ====================================================================

  logic        rf_read;
  logic [5:0]  rf_read_address;
  logic        rf_write;
  logic [5:0]  rf_write_address;
  logic [63:0] rf_write_data;
  logic [63:0] rf_write_mask;
  logic [63:0] rf_read_data;

  mem_1r1w_64x64 u_rf (
    .clk           (clk),
    .read_enable   (rf_read),
    .read_address  (rf_read_address),
    .write_enable  (rf_write),
    .write_address (rf_write_address),
    .write_data    (rf_write_data),
    .write_mask    (rf_write_mask),
    .read_data     (rf_read_data)
  );

  logic        big_read;
  logic        big_write;
  logic [63:0] big_read_data;

  mem_1r1w_128x64 u_big (
    .clk           (clk),
    .read_enable   (big_read),
    .read_address  (7'd100),
    .write_enable  (big_write),
    .write_address (7'd100),
    .write_data    (64'h0123_4567_89AB_CDEF),
    .write_mask    ({64{1'b1}}),
    .read_data     (big_read_data)
  );

  logic        dispersion_read;
  logic        dispersion_write;
  logic [45:0] dispersion_read_data;

  mem_sp_32x46 u_dispersion (
    .clk          (clk),
    .read_enable  (dispersion_read),
    .write_enable (dispersion_write),
    .address      (5'd31),
    .write_data   (46'h2A5A_1234_5678),
    .read_data    (dispersion_read_data)
  );

  // ====================================================================
  // Synchronizer and clock gate
  // ====================================================================

  logic sync_in = 1'b0;
  logic sync_out;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;
  int   gated_edges = 0;

  synchronizer u_sync (
    .clk (clk),
    .d   (sync_in),
    .q   (sync_out)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  always @(posedge gated_clk)
    gated_edges++;

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    sp_read          = 1'b0;
    sp_write         = 1'b0;
    rf_read          = 1'b0;
    rf_write         = 1'b0;
    rf_read_address  = '0;
    rf_write_address = '0;
    rf_write_data    = '0;
    rf_write_mask    = '0;
    big_read         = 1'b0;
    big_write        = 1'b0;
    dispersion_read  = 1'b0;
    dispersion_write = 1'b0;
    @(negedge clk);

    // single port: write, read two edges later, hold over writes
    sp_cycle(1'b0, 1'b1, 8'd7, 32'hDEAD_BEEF);
    sp_cycle(1'b0, 1'b1, 8'd8, 32'h1234_5678);
    sp_cycle(1'b1, 1'b0, 8'd7, 32'h0);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    check(sp_read_data == 32'hDEAD_BEEF, "single port read two edges after the request");
    sp_cycle(1'b0, 1'b1, 8'd9, 32'hFFFF_0000);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    check(sp_read_data == 32'hDEAD_BEEF, "single port output held over a write");
    sp_cycle(1'b1, 1'b0, 8'd8, 32'h0);
    check(sp_read_data == 32'hDEAD_BEEF, "single port output one edge after a read is still the old word");
    sp_cycle(1'b1, 1'b0, 8'd9, 32'h0);
    check(sp_read_data == 32'h1234_5678, "single port back-to-back reads, first word");
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    check(sp_read_data == 32'hFFFF_0000, "single port back-to-back reads, second word");
    sp_cycle(1'b1, 1'b1, 8'd9, 32'h5555_AAAA);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    check(sp_read_data == 32'hFFFF_0000, "single port write wins over a read");
    sp_cycle(1'b1, 1'b0, 8'd9, 32'h0);
    sp_cycle(1'b0, 1'b0, 8'd0, 32'h0);
    check(sp_read_data == 32'h5555_AAAA, "single port write with both enables");

    // two-port: masked halves, unknown written half on a read of the written address
    rf_write         = 1'b1;
    rf_write_address = 6'd5;
    rf_write_data    = 64'h1111_2222_3333_4444;
    rf_write_mask    = {64{1'b1}};
    @(negedge clk);
    rf_write_data    = 64'hAAAA_BBBB_CCCC_DDDD;
    rf_write_mask    = 64'hFFFF_FFFF_0000_0000;
    rf_read          = 1'b1;
    rf_read_address  = 6'd5;
    @(negedge clk);
    rf_write         = 1'b0;
    rf_read          = 1'b0;
    @(negedge clk);
    check(rf_read_data[31:0] == 32'h3333_4444, "two-port read at a write keeps the half outside the mask");
    check($isunknown(rf_read_data[63:32]) || rf_read_data[63:32] != 32'h1111_2222 && rf_read_data[63:32] != 32'hAAAA_BBBB,
          "two-port read at a write gives neither the old nor the new written half");
    @(negedge clk);
    check(rf_read_data[31:0] == 32'h3333_4444, "two-port output held without a read");
    rf_read = 1'b1;
    @(negedge clk);
    rf_read = 1'b0;
    @(negedge clk);
    check(rf_read_data == 64'hAAAA_BBBB_3333_4444, "two-port masked write of the high half");

    big_write = 1'b1;
    @(negedge clk);
    big_write = 1'b0;
    big_read  = 1'b1;
    @(negedge clk);
    big_read  = 1'b0;
    @(negedge clk);
    check(big_read_data == 64'h0123_4567_89AB_CDEF, "128x64 write and read");

    dispersion_write = 1'b1;
    @(negedge clk);
    dispersion_write = 1'b0;
    dispersion_read  = 1'b1;
    @(negedge clk);
    dispersion_read  = 1'b0;
    @(negedge clk);
    check(dispersion_read_data == 46'h2A5A_1234_5678, "32x46 write and read");

    // synchronizer: two edges
    sync_in = 1'b1;
    @(posedge clk);
    #0.1;
    check(sync_out == 1'b0, "synchronizer passes after one edge");
    @(posedge clk);
    #0.1;
    check(sync_out == 1'b1, "synchronizer does not pass after two edges");

    // clock gate: closed, open, test enable
    @(negedge clk);
    gate_enable = 1'b1;
    @(negedge clk);
    gated_edges = 0;
    gate_enable = 1'b0;
    repeat (4) @(negedge clk);
    check(gated_edges == 0, "closed gate lets edges through");
    gate_enable = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges == 3, "open gate drops edges");
    gate_enable = 1'b0;
    gate_test   = 1'b1;
    gated_edges = 0;
    repeat (2) @(negedge clk);
    check(gated_edges == 2, "test enable does not open the gate");

    if (errors == 0)
      $display("PASS primitives");
    else
      $display("FAIL primitives: %0d errors", errors);
    $finish;
  end

endmodule
