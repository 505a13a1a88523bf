// ======================================================================
// input_framer.sv    Joint block framing of both field inputs
// ======================================================================

module input_framer (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable_upper,
  input  logic       enable_lower,
  input  logic [3:0] buffer_level,

  // Field inputs, registered at the pins
  input  logic       fe_upper_valid,
  input  logic       fe_upper_start,
  input  logic [7:0] fe_upper_i,
  input  logic [7:0] fe_upper_q,
  output logic       fe_upper_ready,
  input  logic       fe_lower_valid,
  input  logic       fe_lower_start,
  input  logic [7:0] fe_lower_i,
  input  logic [7:0] fe_lower_q,
  output logic       fe_lower_ready,

  // Samples of the block being framed, to both input buffers
  output logic       write_upper,
  output logic       write_lower,
  output logic [5:0] write_index_upper,
  output logic [5:0] write_index_lower,
  output logic [7:0] upper_i,
  output logic [7:0] upper_q,
  output logic [7:0] lower_i,
  output logic [7:0] lower_q,

  // Completed block pair with its tags, and a dropped one
  output logic       commit,
  output logic       commit_valid_upper,
  output logic       commit_valid_lower,
  output logic       block_dropped
);

  // ====================================================================
  // Pin registers
  // ====================================================================

  logic       upper_valid_pin;
  logic       upper_start_pin;
  logic [7:0] upper_i_pin;
  logic [7:0] upper_q_pin;
  logic       lower_valid_pin;
  logic       lower_start_pin;
  logic [7:0] lower_i_pin;
  logic [7:0] lower_q_pin;

  always_ff @(posedge clk) begin
    upper_valid_pin <= fe_upper_valid;
    upper_start_pin <= fe_upper_start;
    upper_i_pin     <= fe_upper_i;
    upper_q_pin     <= fe_upper_q;
    lower_valid_pin <= fe_lower_valid;
    lower_start_pin <= fe_lower_start;
    lower_i_pin     <= fe_lower_i;
    lower_q_pin     <= fe_lower_q;
  end

  // ====================================================================
  // Beats seen in this cycle
  // ====================================================================

  // offered is the ready that was at the pin for the beat now in the pin
  // registers, and beat_active the enables that went with it.
  logic       active_upper;
  logic       active_lower;
  logic       offered_upper;
  logic       offered_lower;
  logic       beat_active_upper;
  logic       beat_active_lower;
  logic       transfer_upper;
  logic       transfer_lower;
  logic       start_upper;
  logic       start_lower;
  logic       any_beat;
  logic       pair;
  logic       any_start;
  logic       all_start;

  assign transfer_upper = upper_valid_pin & offered_upper;
  assign transfer_lower = lower_valid_pin & offered_lower;
  assign start_upper    = transfer_upper & upper_start_pin;
  assign start_lower    = transfer_lower & lower_start_pin;
  assign any_beat       = transfer_upper | transfer_lower;
  assign any_start      = start_upper | start_lower;
  assign pair           = any_beat && transfer_upper == beat_active_upper && transfer_lower == beat_active_lower;
  assign all_start      = pair && start_upper == beat_active_upper && start_lower == beat_active_lower;

  // ====================================================================
  // Framing state
  // ====================================================================

  logic       in_block;
  logic       expect_start;
  logic [5:0] beat_index;
  logic       block_active_upper;
  logic       block_active_lower;
  logic       active_changed;
  logic       resynchronizing;
  logic       follow;
  logic       begin_block;
  logic       resume;
  logic       take_beat;
  logic       drop;
  logic       last_beat;
  logic       in_block_next;
  logic       expect_start_next;
  logic       block_done_next;
  logic [5:0] index_next;

  assign active_changed = beat_active_upper != block_active_upper || beat_active_lower != block_active_lower;
  assign last_beat      = beat_index == 6'd63;

  // A pair with start on every active sideband always begins a block,
  // also where it ends the previous one as a fault, unless a sideband
  // still holds or skips from an earlier fault.
  always_comb begin
    begin_block = 1'b0;
    take_beat   = 1'b0;
    drop        = 1'b0;
    if (in_block) begin
      if (active_changed || (any_beat && (!pair || any_start))) begin
        drop        = 1'b1;
        begin_block = all_start;
      end else begin
        take_beat = pair;
      end
    end else if (expect_start) begin
      begin_block = all_start;
      drop        = any_beat && !all_start;
    end else begin
      begin_block = all_start && !resynchronizing;
    end
  end

  assign follow            = (!in_block && !expect_start || drop) && !begin_block;
  assign block_done_next   = take_beat && last_beat;
  assign in_block_next     = begin_block || resume || (in_block && !drop && !block_done_next);
  assign expect_start_next = !begin_block && !drop && (expect_start || block_done_next);

  always_comb begin
    if (begin_block)
      index_next = 6'd1;
    else if (resume)
      index_next = 6'd2;
    else if (take_beat)
      index_next = beat_index + 6'd1;
    else
      index_next = beat_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_block     <= 1'b0;
      expect_start <= 1'b0;
      beat_index   <= 6'd0;
    end else begin
      in_block     <= in_block_next;
      expect_start <= expect_start_next;
      beat_index   <= index_next;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_block || resume) begin
      block_active_upper <= beat_active_upper;
      block_active_lower <= beat_active_lower;
    end
  end

  // ====================================================================
  // Resynchronization
  // ====================================================================

  // After a fault, a sideband whose start comes alone takes that beat and
  // the next, then holds its ready low until every active sideband holds
  // a start. Should the other sideband discard more than HOLD_LIMIT beats
  // meanwhile, the start was false. It is dropped, and the sideband skips
  // the beats it fell behind by, so that both streams are paired as they
  // were before the fault. Every ready runs at half rate while a sideband
  // holds or skips, which keeps these counts exact.
  localparam logic [5:0] HOLD_LIMIT = 6'd31;

  logic [1:0] active;
  logic [1:0] transfer;
  logic [1:0] start;
  logic [1:0] ready;
  logic [1:0] hold;
  logic [1:0] second;
  logic [1:0] skipping;
  logic [5:0] count [2];

  logic [1:0] skip_beat;
  logic [1:0] take_start;
  logic [1:0] take_second;
  logic [1:0] discard;
  logic [1:0] release_hold;
  logic [1:0] hold_kept;
  logic [1:0] second_kept;
  logic [1:0] skipping_next;
  logic [5:0] count_next [2];

  assign active          = {beat_active_lower, beat_active_upper};
  assign transfer        = {transfer_lower, transfer_upper};
  assign start           = {start_lower, start_upper};
  assign ready           = {fe_lower_ready, fe_upper_ready};
  assign resynchronizing = |((hold | skipping) & active);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      skip_beat[s]   = follow && transfer[s] && skipping[s];
      take_start[s]  = follow && start[s] && !skipping[s];
      take_second[s] = follow && transfer[s] && !start[s] && !skipping[s] && hold[s];
      discard[s]     = follow && transfer[s] && !start[s] && !skipping[s] && !hold[s];
    end

    for (int s = 0; s < 2; s++) begin
      release_hold[s]  = hold[s] && !take_start[s] && discard[1-s] && count[s] == HOLD_LIMIT;
      hold_kept[s]     = active[s] && (take_start[s] || (hold[s] && !release_hold[s]));
      second_kept[s]   = hold_kept[s] && !take_start[s] && (second[s] || take_second[s]);
      skipping_next[s] = active[s] && (release_hold[s] || (skipping[s] && !(skip_beat[s] && count[s] == 6'd1)));

      if (take_start[s])
        count_next[s] = {5'd0, discard[1-s]};
      else if (release_hold[s])
        count_next[s] = (second[s] || take_second[s]) ? 6'd30 : 6'd31;
      else if (skip_beat[s])
        count_next[s] = count[s] - 6'd1;
      else if (hold[s])
        count_next[s] = count[s] + {5'd0, discard[1-s]};
      else
        count_next[s] = count[s];
    end
  end

  assign resume = follow && (|active) && (&(second_kept | ~active));

  always_ff @(posedge clk) begin
    if (reset) begin
      hold     <= 2'b00;
      second   <= 2'b00;
      skipping <= 2'b00;
      count[0] <= 6'd0;
      count[1] <= 6'd0;
    end else begin
      hold     <= resume ? 2'b00 : hold_kept;
      second   <= resume ? 2'b00 : second_kept;
      skipping <= skipping_next;
      count[0] <= count_next[0];
      count[1] <= count_next[1];
    end
  end

  // ====================================================================
  // Ready
  // ====================================================================

  // The ready set at this edge governs the beat two edges on, and it is
  // taken from registers alone, so the beats at the pins now and at the
  // next edge are not yet known. A beat two edges on can begin a block
  // only if the framer is between blocks or its block may end on those
  // two beats, and then needs a buffer block beyond the committed ones,
  // the commit in flight and the block in progress. With no beat in
  // flight the framing state is exact and a block never needs one more.
  logic [4:0] held;
  logic       in_flight;
  logic       room;
  logic       paired_next;
  logic [1:0] hold_next;
  logic [1:0] side_ready;

  assign held      = {1'b0, buffer_level} + {4'd0, commit};
  assign in_flight = offered_upper | offered_lower | fe_upper_ready | fe_lower_ready;

  always_comb begin
    if (!in_block)
      room = held < 5'd8;
    else
      room = beat_index < 6'd62 || held < 7 || !in_flight;
  end

  assign paired_next = in_block_next || expect_start_next;
  assign hold_next   = resume ? 2'b00 : hold_kept;

  // Beats at half rate take the cycle after a possible beat in flight
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      if (paired_next)
        side_ready[s] = 1'b1;
      else if (skipping_next[s])
        side_ready[s] = !ready[s];
      else if (|skipping_next)
        side_ready[s] = 1'b0;
      else if (hold_next[s] && second_kept[s])
        side_ready[s] = 1'b0;
      else if (|hold_next)
        side_ready[s] = !ready[s];
      else
        side_ready[s] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fe_upper_ready    <= 1'b0;
      fe_lower_ready    <= 1'b0;
      active_upper      <= 1'b0;
      active_lower      <= 1'b0;
      offered_upper     <= 1'b0;
      offered_lower     <= 1'b0;
      beat_active_upper <= 1'b0;
      beat_active_lower <= 1'b0;
    end else begin
      fe_upper_ready    <= room & enable_upper & side_ready[0];
      fe_lower_ready    <= room & enable_lower & side_ready[1];
      active_upper      <= enable_upper;
      active_lower      <= enable_lower;
      offered_upper     <= fe_upper_ready;
      offered_lower     <= fe_lower_ready;
      beat_active_upper <= active_upper;
      beat_active_lower <= active_lower;
    end
  end

  // ====================================================================
  // Outputs to the input buffers
  // ====================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_upper   <= 1'b0;
      write_lower   <= 1'b0;
      commit        <= 1'b0;
      block_dropped <= 1'b0;
    end else begin
      write_upper   <= ((begin_block || take_beat) && beat_active_upper) || take_start[0] || take_second[0];
      write_lower   <= ((begin_block || take_beat) && beat_active_lower) || take_start[1] || take_second[1];
      commit        <= block_done_next;
      block_dropped <= drop;
    end
  end

  // Index and samples load in every cycle and count only with a write
  // strobe. A taken beat has no start flag and a first beat has one.
  always_ff @(posedge clk) begin
    write_index_upper <= (in_block && !any_start) ? beat_index : {5'd0, take_second[0]};
    write_index_lower <= (in_block && !any_start) ? beat_index : {5'd0, take_second[1]};
    upper_i     <= upper_i_pin;
    upper_q     <= upper_q_pin;
    lower_i     <= lower_i_pin;
    lower_q     <= lower_q_pin;
  end

  always_ff @(posedge clk) begin
    if (block_done_next) begin
      commit_valid_upper <= block_active_upper;
      commit_valid_lower <= block_active_lower;
    end
  end

endmodule
