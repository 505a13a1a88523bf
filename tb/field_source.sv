// ======================================================================
// field_source.sv    Both field input streams of the testbench
// ======================================================================

`timescale 1ns/1ps

module field_source
  import tssb_tb_pkg::*;
(
  input  logic       clk,
  output logic       upper_valid,
  input  logic       upper_ready,
  output logic [7:0] upper_i,
  output logic [7:0] upper_q,
  output logic       upper_start,
  output logic       lower_valid,
  input  logic       lower_ready,
  output logic [7:0] lower_i,
  output logic [7:0] lower_q,
  output logic       lower_start
);

  beat_pair_t waiting[$];
  beat_pair_t current;
  bit         loaded   = 1'b0;
  bit [1:0]   taken    = 2'b00;
  bit [1:0]   accepted = 2'b00;

  // Each sideband offers its own beats in order when independent is set
  bit         independent = 1'b0;
  beat_t      side_waiting[2][$];
  bit [1:0]   side_loaded = 2'b00;

  // Beats taken, per sideband
  int unsigned beats[2] = '{0, 0};

  initial begin
    current = '0;
    drive();
  end

  function automatic void push(beat_pair_t pair);
    if (!independent) begin
      waiting.push_back(pair);
    end else begin
      if (pair.upper.valid)
        side_waiting[UPPER].push_back(pair.upper);
      if (pair.lower.valid)
        side_waiting[LOWER].push_back(pair.lower);
    end
  endfunction

  // Drop everything not yet transferred
  function automatic void flush();
    waiting.delete();
    side_waiting[UPPER].delete();
    side_waiting[LOWER].delete();
    side_loaded = 2'b00;
    loaded   = 1'b0;
    taken    = 2'b00;
    accepted = 2'b00;
    current  = '0;
    drive();
  endfunction

  function automatic bit idle();
    return !loaded && waiting.size() == 0 && side_loaded == 2'b00
           && side_waiting[UPPER].size() == 0 && side_waiting[LOWER].size() == 0;
  endfunction

  task automatic wait_idle();
    while (!idle())
      @(negedge clk);
  endtask

  function automatic void drive();
    if (independent) begin
      current.upper.valid = side_loaded[UPPER];
      current.lower.valid = side_loaded[LOWER];
    end
    upper_valid = current.upper.valid && !taken[UPPER];
    upper_start = current.upper.start;
    upper_i     = current.upper.i;
    upper_q     = current.upper.q;
    lower_valid = current.lower.valid && !taken[LOWER];
    lower_start = current.lower.start;
    lower_i     = current.lower.i;
    lower_q     = current.lower.q;
  endfunction

  // ====================================================================
  // Handshake
  // ====================================================================

  // Inputs change at the falling edge only. A beat whose valid and ready
  // were both high at the falling edge is taken at the next rising edge.
  // An entry is done once either side has been taken, because the slice
  // ignores the inputs of a disabled sideband. Independent sidebands hold
  // each beat until it is taken.
  always @(negedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (accepted[side]) begin
        taken[side] = 1'b1;
        beats[side]++;
      end
    end

    if (independent) begin
      taken = 2'b00;
      for (int side = 0; side < 2; side++) begin
        if (accepted[side])
          side_loaded[side] = 1'b0;
        if (!side_loaded[side] && side_waiting[side].size() > 0) begin
          if (side == UPPER)
            current.upper = side_waiting[side].pop_front();
          else
            current.lower = side_waiting[side].pop_front();
          side_loaded[side] = 1'b1;
        end
      end
    end else begin
      if (loaded && (taken != 2'b00 || !current.upper.valid && !current.lower.valid))
        loaded = 1'b0;
      if (!loaded && waiting.size() > 0) begin
        current = waiting.pop_front();
        loaded  = 1'b1;
        taken   = 2'b00;
      end else if (!loaded) begin
        current = '0;
        taken   = 2'b00;
      end
    end

    drive();
    accepted[UPPER] = upper_valid && upper_ready;
    accepted[LOWER] = lower_valid && lower_ready;
  end

endmodule
