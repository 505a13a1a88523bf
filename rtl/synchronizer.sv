// ======================================================================
// synchronizer.sv    Two-flop synchronizer
// ======================================================================

module synchronizer (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // The stages carry no reset, so that nothing but the foreign signal
  // reaches the first one. Either reset lasts long enough to flush them.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
