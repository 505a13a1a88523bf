// ======================================================================
// apb_master.sv    APB4 master of the slice testbench
// ======================================================================

`timescale 1ns/1ps

module apb_master
  import tssb_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // A transfer that takes longer than this many pclk cycles is a hang.
  int timeout_cycles = 100;

  int unsigned transfers   = 0;
  int unsigned hangs       = 0;
  int unsigned aborts      = 0;
  int unsigned early_ready = 0;
  bit          busy        = 0;

  // Setup phase of the transfer in progress, counted in pclk cycles
  int phase_cycle = -1;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    pstrb   = '0;
    pprot   = '0;
  end

  // ====================================================================
  // Transfers
  // ====================================================================

  // Signals are driven and sampled at the falling pclk edge, so that the
  // rising edge always sees stable values, in RTL and zero-delay netlists.
  // With at_once set, the setup phase starts without waiting for an edge
  // (used for an access in the first cycle after a reset). Called again
  // at once after a transfer returns, it starts the next setup phase in the
  // cycle after the completed access phase, back to back.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobes, input bit at_once,
                          output bit done, output bit error, output logic [31:0] read_data);
    int cycles;

    done      = 1'b0;
    error     = 1'b0;
    read_data = '0;
    while (busy)
      @(negedge pclk);
    busy = 1'b1;

    // setup
    if (!at_once)
      @(negedge pclk);
    while (!presetn)
      @(negedge pclk);
    psel        = 1'b1;
    penable     = 1'b0;
    pwrite      = write;
    paddr       = address;
    pwdata      = write ? data : $urandom();
    pstrb       = write ? strobes : 4'b0000;
    pprot       = 3'($urandom());
    phase_cycle = 0;

    // access
    @(negedge pclk);
    phase_cycle = 1;
    if (presetn)
      penable = 1'b1;
    cycles = 1;

    // Every access goes to clk_dsp and back, so none can end in its first
    // access cycle.
    if (presetn && pready) begin
      early_ready++;
      $display("ERROR apb: PREADY high in the first access cycle of the %s of 0x%03x at %0t",
               choose(write, "write", "read"), address, $time);
    end
    while (presetn && !pready && cycles < timeout_cycles) begin
      @(negedge pclk);
      cycles++;
      phase_cycle = cycles;
    end

    if (!presetn) begin
      aborts++;
    end else if (!pready) begin
      hangs++;
      $display("ERROR apb: no PREADY %0d cycles after the %s of 0x%03x at %0t", cycles,
               choose(write, "write", "read"), address, $time);
    end else begin
      done      = 1'b1;
      error     = pslverr;
      read_data = prdata;
      transfers++;
      @(negedge pclk);
    end

    psel        = 1'b0;
    penable     = 1'b0;
    phase_cycle = -1;
    busy        = 1'b0;
  endtask

endmodule
