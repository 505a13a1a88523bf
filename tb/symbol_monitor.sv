// ======================================================================
// symbol_monitor.sv    Checks one output stream against the model
// ======================================================================

`timescale 1ns/1ps

module symbol_monitor
  import tssb_tb_pkg::*;
#(
  parameter int SIDE = UPPER
) (
  input logic       clk,
  input logic       armed,
  input logic       valid,
  input logic [9:0] i,
  input logic [9:0] q
);

  typedef struct {
    int      phase;
    int      block;
    int      beat;
    symbol_t symbol;
    bit      sent_known;
    symbol_t sent;
  } expected_t;

  localparam int REPORTED = 8;

  expected_t expected[$];

  int unsigned received   = 0;
  int unsigned matched    = 0;
  int unsigned mismatches = 0;
  int unsigned unexpected = 0;
  int unsigned unknown    = 0;
  int unsigned wrong_decisions = 0;

  // Cycle of the first beat of each received block, for the block spacing
  longint unsigned cycle = 0;
  longint unsigned block_cycles[$];
  realtime         block_times[$];

  function automatic void expect_symbol(int phase, int block, int beat, logic [9:0] value_i, logic [9:0] value_q);
    expected_t entry;
    entry.phase  = phase;
    entry.block  = block;
    entry.beat   = beat;
    entry.symbol = '{i: value_i, q: value_q};
    entry.sent_known = 1'b0;
    expected.push_back(entry);
  endfunction

  // Transmitted symbol of the symbol expected last, checked against the slicer
  function automatic void expect_decision(logic [9:0] value_i, logic [9:0] value_q);
    expected[$].sent_known = 1'b1;
    expected[$].sent = '{i: value_i, q: value_q};
  endfunction

  function automatic logic [9:0] decide(logic [9:0] value);
    if ($signed(value) >= 128)
      return 10'sd192;
    if ($signed(value) >= 0)
      return 10'sd64;
    if ($signed(value) >= -128)
      return -10'sd64;
    return -10'sd192;
  endfunction

  // Skip the symbols of earlier phases that never appeared, after a clk_dsp reset
  function automatic int skip_to_phase(int phase);
    int skipped;
    skipped = 0;
    while (expected.size() > 0 && expected[0].phase < phase) begin
      void'(expected.pop_front());
      skipped++;
    end
    return skipped;
  endfunction

  function automatic void clear();
    expected.delete();
  endfunction

  function automatic int pending();
    return expected.size();
  endfunction

  function automatic int errors();
    return mismatches + unexpected + unknown + wrong_decisions;
  endfunction

  // Mean spacing in cycles of the received blocks first to last
  function automatic real block_spacing(int first, int last);
    if (last <= first || last >= block_cycles.size())
      return 0.0;
    return real'(block_cycles[last] - block_cycles[first]) / real'(last - first);
  endfunction

  // ====================================================================
  // Beats
  // ====================================================================

  always @(negedge clk) begin
    cycle++;
    if (armed)
      check_beat();
  end

  function automatic void check_beat();
    expected_t entry;

    if ($isunknown(valid) || valid && $isunknown({i, q})) begin
      unknown++;
      if (unknown <= REPORTED)
        $display("ERROR dm_%s: unknown output %b %h %h at %0t", side_name(SIDE), valid, i, q, $time);
      return;
    end
    if (!valid)
      return;

    received++;
    if (expected.size() == 0) begin
      unexpected++;
      if (unexpected <= REPORTED)
        $display("ERROR dm_%s: beat (%0d, %0d) with none expected at %0t", side_name(SIDE),
                 $signed(i), $signed(q), $time);
      return;
    end

    entry = expected.pop_front();
    if (entry.beat == 0) begin
      block_cycles.push_back(cycle);
      block_times.push_back($realtime);
    end
    if ({i, q} === {entry.symbol.i, entry.symbol.q}) begin
      matched++;
    end else begin
      mismatches++;
      if (mismatches <= REPORTED)
        $display("ERROR dm_%s: phase %0d block %0d beat %0d expected (%0d, %0d) got (%0d, %0d) at %0t",
                 side_name(SIDE), entry.phase, entry.block, entry.beat, $signed(entry.symbol.i),
                 $signed(entry.symbol.q), $signed(i), $signed(q), $time);
    end

    if (entry.sent_known && {decide(i), decide(q)} !== {entry.sent.i, entry.sent.q}) begin
      wrong_decisions++;
      if (wrong_decisions <= REPORTED)
        $display("ERROR dm_%s: phase %0d block %0d beat %0d (%0d, %0d) decides (%0d, %0d), sent (%0d, %0d) at %0t",
                 side_name(SIDE), entry.phase, entry.block, entry.beat, $signed(i), $signed(q),
                 $signed(decide(i)), $signed(decide(q)), $signed(entry.sent.i), $signed(entry.sent.q), $time);
    end
  endfunction

endmodule
