// ======================================================================
// mem_sp_32x46.sv    Single-port 32x46 memory with registered output
// ======================================================================

module mem_sp_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic        write_enable,
  input  logic [4:0]  address,
  input  logic [45:0] write_data,
  output logic [45:0] read_data
);

  logic [45:0] macro_read_data;
  logic        read_issued;

  // A write takes the port when both enables are high
  fakeram_32x46 u_macro (
    .clk     (clk),
    .ce_in   (read_enable | write_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // The macro drives rd_out after a write too, so the output register
  // takes it only in the cycle after a read.
  always_ff @(posedge clk) begin
    read_issued <= read_enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_issued)
      read_data <= macro_read_data;
  end

endmodule
