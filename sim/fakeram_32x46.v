// ======================================================================
// fakeram_32x46.v    Simulation model of the 32x46 RAM macro
// ======================================================================

module fakeram_32x46 (
  output reg  [45:0] rd_out,
  input  wire [4:0]  addr_in,
  input  wire        we_in,
  input  wire [45:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [45:0] memory [0:31];

  // A write also returns the old word of its address. Without ce_in the
  // output is unknown, as in the macro.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {46{1'bx}};
    end
  end

endmodule
