// ======================================================================
// mem_1r1w_128x64.sv    Two-port 128x64 memory with registered output
// ======================================================================

module mem_1r1w_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic [63:0] macro_read_data;
  logic        read_issued;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

  // Output register
  always_ff @(posedge clk) begin
    read_issued <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      read_data <= macro_read_data;
  end

endmodule
