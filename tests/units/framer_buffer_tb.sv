// ======================================================================
// framer_buffer_tb.sv    Unit test of the framer and input buffers
// ======================================================================

`timescale 1ns/1ps

module framer_buffer_tb #(
  parameter int LANES = 2
);

  localparam int SPACING     = 3 - LANES;
  localparam int SLOT_CYCLES = 64 * SPACING;
  localparam int LATENCY     = 3;

  int seed   = 1;
  int errors = 0;
  bit debug  = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $error("%s", what);
    end
  endtask

  // ====================================================================
  // Clock, reset and settings
  // ====================================================================

  logic clk          = 1'b0;
  logic reset        = 1'b1;
  logic enable_upper = 1'b0;
  logic enable_lower = 1'b0;
  logic run          = 1'b0;

  always #0.5 clk = ~clk;

  // ====================================================================
  // Units under test
  // ====================================================================

  logic        fe_upper_valid = 1'b0;
  logic        fe_upper_start = 1'b0;
  logic [7:0]  fe_upper_i     = '0;
  logic [7:0]  fe_upper_q     = '0;
  logic        fe_upper_ready;
  logic        fe_lower_valid = 1'b0;
  logic        fe_lower_start = 1'b0;
  logic [7:0]  fe_lower_i     = '0;
  logic [7:0]  fe_lower_q     = '0;
  logic        fe_lower_ready;

  logic        write_upper;
  logic        write_lower;
  logic [5:0]  write_index_upper;
  logic [5:0]  write_index_lower;
  logic [7:0]  upper_i;
  logic [7:0]  upper_q;
  logic [7:0]  lower_i;
  logic [7:0]  lower_q;
  logic        commit;
  logic        commit_valid_upper;
  logic        commit_valid_lower;
  logic        block_dropped;

  logic        slot_active = 1'b0;
  logic [6:0]  slot_cycle  = '0;

  logic [3:0]  level_upper;
  logic [3:0]  level_lower;
  logic        head_valid_upper;
  logic        head_valid_lower;
  logic [15:0] upper_re;
  logic [15:0] upper_im;
  logic [15:0] lower_re;
  logic [15:0] lower_im;

  logic        upper_memory_read;
  logic        upper_memory_write;
  logic [7:0]  upper_memory_address;
  logic [31:0] upper_memory_write_data;
  logic [31:0] upper_memory_read_data;
  logic        lower_memory_read;
  logic        lower_memory_write;
  logic [7:0]  lower_memory_address;
  logic [31:0] lower_memory_write_data;
  logic [31:0] lower_memory_read_data;

  input_framer u_framer (
    .clk                (clk),
    .reset              (reset),
    .enable_upper       (enable_upper),
    .enable_lower       (enable_lower),
    .buffer_level       (level_upper),
    .fe_upper_valid     (fe_upper_valid),
    .fe_upper_start     (fe_upper_start),
    .fe_upper_i         (fe_upper_i),
    .fe_upper_q         (fe_upper_q),
    .fe_upper_ready     (fe_upper_ready),
    .fe_lower_valid     (fe_lower_valid),
    .fe_lower_start     (fe_lower_start),
    .fe_lower_i         (fe_lower_i),
    .fe_lower_q         (fe_lower_q),
    .fe_lower_ready     (fe_lower_ready),
    .write_upper        (write_upper),
    .write_lower        (write_lower),
    .write_index_upper  (write_index_upper),
    .write_index_lower  (write_index_lower),
    .upper_i            (upper_i),
    .upper_q            (upper_q),
    .lower_i            (lower_i),
    .lower_q            (lower_q),
    .commit             (commit),
    .commit_valid_upper (commit_valid_upper),
    .commit_valid_lower (commit_valid_lower),
    .block_dropped      (block_dropped)
  );

  input_buffer #(.LANES(LANES)) u_buffer_upper (
    .clk                 (clk),
    .reset               (reset),
    .write_sample        (write_upper),
    .write_index         (write_index_upper),
    .write_i             (upper_i),
    .write_q             (upper_q),
    .commit              (commit),
    .commit_valid        (commit_valid_upper),
    .slot_active         (slot_active),
    .slot_cycle          (slot_cycle),
    .level               (level_upper),
    .head_valid          (head_valid_upper),
    .sample_re           (upper_re),
    .sample_im           (upper_im),
    .memory_read_enable  (upper_memory_read),
    .memory_write_enable (upper_memory_write),
    .memory_address      (upper_memory_address),
    .memory_write_data   (upper_memory_write_data),
    .memory_read_data    (upper_memory_read_data)
  );

  input_buffer #(.LANES(LANES)) u_buffer_lower (
    .clk                 (clk),
    .reset               (reset),
    .write_sample        (write_lower),
    .write_index         (write_index_lower),
    .write_i             (lower_i),
    .write_q             (lower_q),
    .commit              (commit),
    .commit_valid        (commit_valid_lower),
    .slot_active         (slot_active),
    .slot_cycle          (slot_cycle),
    .level               (level_lower),
    .head_valid          (head_valid_lower),
    .sample_re           (lower_re),
    .sample_im           (lower_im),
    .memory_read_enable  (lower_memory_read),
    .memory_write_enable (lower_memory_write),
    .memory_address      (lower_memory_address),
    .memory_write_data   (lower_memory_write_data),
    .memory_read_data    (lower_memory_read_data)
  );

  mem_sp_256x32 u_memory_upper (
    .clk          (clk),
    .read_enable  (upper_memory_read),
    .write_enable (upper_memory_write),
    .address      (upper_memory_address),
    .write_data   (upper_memory_write_data),
    .read_data    (upper_memory_read_data)
  );

  mem_sp_256x32 u_memory_lower (
    .clk          (clk),
    .read_enable  (lower_memory_read),
    .write_enable (lower_memory_write),
    .address      (lower_memory_address),
    .write_data   (lower_memory_write_data),
    .read_data    (lower_memory_read_data)
  );

  // ====================================================================
  // Reference framer, fed with the transfers seen at the pins
  // ====================================================================

  typedef struct {
    bit          valid_upper;
    bit          valid_lower;
    logic [15:0] upper [64];
    logic [15:0] lower [64];
  } block_t;

  localparam int STATE_WAIT  = 0;
  localparam int STATE_BLOCK = 1;
  localparam int STATE_NEXT  = 2;

  int          model_state = STATE_WAIT;
  int          model_count = 0;
  int          model_drops = 0;
  int          rtl_drops   = 0;
  int          committed   = 0;
  longint      cycle       = 0;
  longint      last_commit_cycle = 0;
  logic [1:0]  enable_seen = 2'b00;
  logic [1:0]  active_last = 2'b00;
  block_t      building;
  block_t      queue [$];

  function automatic void model_drop();
    model_drops++;
    model_state = STATE_WAIT;
  endfunction

  function automatic void model_take(input logic [1:0] active, input logic [15:0] upper, input logic [15:0] lower);
    building.upper[model_count] = upper;
    building.lower[model_count] = lower;
    model_count++;
    if (model_count == 64) begin
      building.valid_upper = active[0];
      building.valid_lower = active[1];
      queue.push_back(building);
      committed++;
      last_commit_cycle = cycle;
      if (debug)
        $display("%t commit %0d tags %b%b", $time, committed, active[1], active[0]);
      model_state = STATE_NEXT;
    end
  endfunction

  function automatic void model_begin(input logic [1:0] active, input logic [15:0] upper, input logic [15:0] lower);
    model_state = STATE_BLOCK;
    model_count = 0;
    model_take(active, upper, lower);
  endfunction

  // Resynchronization: a lone start is held with the beat after it until
  // every active sideband holds one, or dropped after HOLD_LIMIT discards
  // of the other sideband, which then waits while this one skips back.
  localparam int HOLD_LIMIT = 31;

  bit          hold [2] = '{0, 0};
  int          held [2] = '{0, 0};
  int          age  [2] = '{0, 0};
  int          skip [2] = '{0, 0};
  logic [15:0] kept [2][2];
  int          calm     = 0;

  function automatic bit resynchronizing(input logic [1:0] active);
    for (int s = 0; s < 2; s++)
      if (active[s] && (hold[s] || skip[s] != 0))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_resume(input logic [1:0] active);
    if (active == 2'b00)
      return;
    for (int s = 0; s < 2; s++)
      if (active[s] && !(hold[s] && held[s] == 2))
        return;
    hold = '{0, 0};
    model_state = STATE_BLOCK;
    model_count = 0;
    model_take(active, kept[0][0], kept[1][0]);
    model_take(active, kept[0][1], kept[1][1]);
  endfunction

  function automatic void model_clear_inactive(input logic [1:0] active);
    for (int s = 0; s < 2; s++) begin
      if (!active[s]) begin
        hold[s] = 1'b0;
        skip[s] = 0;
      end
    end
  endfunction

  function automatic void model_resync(input logic [1:0] active, input logic [1:0] transfer,
                                       input logic [1:0] starts, input logic [15:0] beat [2]);
    logic [1:0] discard;
    discard = 2'b00;
    for (int s = 0; s < 2; s++) begin
      if (!transfer[s]) begin
      end else if (skip[s] != 0) begin
        skip[s]--;
      end else if (starts[s]) begin
        hold[s]    = 1'b1;
        held[s]    = 1;
        age[s]     = 0;
        kept[s][0] = beat[s];
      end else if (hold[s]) begin
        if (held[s] != 1) begin
          errors++;
          $error("beat taken on a sideband that holds two");
        end
        kept[s][1] = beat[s];
        held[s]    = 2;
      end else begin
        discard[s] = 1'b1;
      end
    end
    for (int s = 0; s < 2; s++) begin
      if (discard[1-s] && hold[s]) begin
        age[s]++;
        if (age[s] > HOLD_LIMIT) begin
          skip[s] = age[s] - held[s];
          hold[s] = 1'b0;
        end
      end
    end
    model_resume(active);
  endfunction

  always @(posedge clk) begin
    logic [1:0] active;
    logic [1:0] transfer;
    logic [1:0] starts;
    bit         pair;
    bit         all_start;
    bit         any_start;
    logic [15:0] beat [2];

    if (reset) begin
      model_state = STATE_WAIT;
      hold        = '{0, 0};
      skip        = '{0, 0};
      enable_seen = 2'b00;
      active_last = 2'b00;
      queue.delete();
    end else begin
      // the enables that produced the readies of this edge
      active      = enable_seen;
      enable_seen = {enable_lower, enable_upper};
      transfer    = {fe_lower_valid & fe_lower_ready, fe_upper_valid & fe_upper_ready};
      starts      = transfer & {fe_lower_start, fe_upper_start};

      check((transfer & ~active) == 2'b00, "transfer on a sideband outside the active set");

      if (active != active_last && model_state == STATE_BLOCK)
        model_drop();
      if (active != active_last && model_state == STATE_WAIT) begin
        model_clear_inactive(active);
        model_resume(active);
      end
      active_last = active;

      beat[0] = {fe_upper_q, fe_upper_i};
      beat[1] = {fe_lower_q, fe_lower_i};
      if (transfer != 2'b00) begin
        pair      = transfer == active;
        all_start = pair && starts == active;
        any_start = starts != 2'b00;
        if (model_state == STATE_WAIT) begin
          if (all_start && !resynchronizing(active))
            model_begin(active, beat[0], beat[1]);
          else
            model_resync(active, transfer, starts, beat);
        end else if (model_state == STATE_NEXT) begin
          if (all_start) begin
            model_begin(active, beat[0], beat[1]);
          end else begin
            model_drop();
            model_resync(active, transfer, starts, beat);
          end
        end else if (!pair || any_start) begin
          model_drop();
          if (all_start)
            model_begin(active, beat[0], beat[1]);
          else
            model_resync(active, transfer, starts, beat);
        end else begin
          model_take(active, beat[0], beat[1]);
        end
      end
      calm = (model_state == STATE_WAIT && resynchronizing(active)) ? 0 : calm + 1;
    end
  end

  always @(posedge clk)
    if (!reset && block_dropped)
      rtl_drops++;

  always @(posedge clk)
    cycle++;

  // Readies: low after a reset edge, low on a disabled sideband, equal
  // otherwise, unless the reference framer has resynchronized lately
  logic [1:0] enable_last = 2'b00;
  bit         reset_last  = 1'b0;
  bit         armed       = 1'b0;

  always @(posedge clk) begin
    if (reset_last)
      armed = 1'b1;
    if (!armed) begin
    end else if (reset_last) begin
      check(!fe_upper_ready && !fe_lower_ready, "ready high after a reset edge");
    end else begin
      if (!enable_last[0])
        check(!fe_upper_ready, "ready high on the disabled upper sideband");
      if (!enable_last[1])
        check(!fe_lower_ready, "ready high on the disabled lower sideband");
      if (enable_last == 2'b11 && calm > 4)
        check(fe_upper_ready == fe_lower_ready, "readies of the enabled sidebands differ");
    end
    enable_last = {enable_lower, enable_upper};
    reset_last  = reset;
  end

  // ====================================================================
  // Slot sequencer stand-in and read-out check
  // ====================================================================

  int          ticks = 0;
  int          slots = 0;
  int          checked_samples = 0;
  logic [31:0] expected [int];

  task automatic start_slot(input int first_tick);
    block_t block;
    int     tick;
    slots++;
    if (debug)
      $display("%t slot %0d, queue %0d, level %0d", $time, slots, queue.size(), level_upper);
    check(level_upper == level_lower, "levels of the two buffers differ");
    if (queue.size() == 0) begin
      check(1'b0, "slot started with no committed block in the reference");
      return;
    end
    block = queue.pop_front();
    check(head_valid_upper == block.valid_upper && head_valid_lower == block.valid_lower,
          $sformatf("slot %0d: tags %b%b, expected %b%b", slots, head_valid_lower, head_valid_upper,
                    block.valid_lower, block.valid_upper));
    for (int j = 0; j < 64; j++) begin
      for (int hold = 0; hold < SPACING; hold++) begin
        tick = first_tick + LATENCY + SPACING * j + hold;
        expected[tick] = {block.lower[j], block.upper[j]};
        if (!block.valid_upper)
          expected[tick][15:0] = 'x;
        if (!block.valid_lower)
          expected[tick][31:16] = 'x;
      end
    end
  endtask

  function automatic logic [15:0] scaled(input logic [7:0] part);
    return {{2{part[7]}}, part, 6'd0};
  endfunction

  always @(posedge clk) begin
    logic [31:0] want;
    if (slot_active) begin
      if (expected.exists(ticks)) begin
        want = expected[ticks];
        if (!$isunknown(want[15:0])) begin
          check(upper_re == scaled(want[7:0]) && upper_im == scaled(want[15:8]),
                $sformatf("tick %0d: upper sample %h %h, expected %h %h", ticks, upper_re, upper_im,
                          scaled(want[7:0]), scaled(want[15:8])));
          checked_samples++;
        end
        if (!$isunknown(want[31:16])) begin
          check(lower_re == scaled(want[23:16]) && lower_im == scaled(want[31:24]),
                $sformatf("tick %0d: lower sample %h %h, expected %h %h", ticks, lower_re, lower_im,
                          scaled(want[23:16]), scaled(want[31:24])));
          checked_samples++;
        end
        expected.delete(ticks);
      end
      ticks++;
    end

    if (armed)
      check(level_upper <= 4'd8, "buffer level above eight");

    if (reset) begin
      slot_active <= 1'b0;
      slot_cycle  <= '0;
      expected.delete();
    end else if (slot_active && slot_cycle != 7'(SLOT_CYCLES - 1)) begin
      slot_cycle <= slot_cycle + 7'd1;
    end else if (run && level_upper != 4'd0) begin
      slot_active <= 1'b1;
      slot_cycle  <= '0;
      start_slot(ticks);
    end else begin
      slot_active <= 1'b0;
    end
  end

  // ====================================================================
  // Source
  // ====================================================================

  // One entry a cycle: a gap on both sidebands, or beats that are held
  // until each has been transferred. An entry may also set the enables.
  typedef struct {
    bit         valid_upper;
    bit         start_upper;
    logic [7:0] i_upper;
    logic [7:0] q_upper;
    bit         valid_lower;
    bit         start_lower;
    logic [7:0] i_lower;
    logic [7:0] q_lower;
    bit         set_enable;
    logic [1:0] enable;
  } entry_t;

  entry_t source [$];
  bit     upper_done = 1'b0;
  bit     lower_done = 1'b0;
  bit     applied    = 1'b0;

  always @(negedge clk) begin
    entry_t head;
    if (source.size() == 0) begin
      fe_upper_valid = 1'b0;
      fe_lower_valid = 1'b0;
    end else begin
      head = source[0];
      if (head.set_enable && !applied) begin
        enable_upper = head.enable[0];
        enable_lower = head.enable[1];
        applied      = 1'b1;
      end
      fe_upper_valid = head.valid_upper && !upper_done;
      fe_upper_start = head.start_upper;
      fe_upper_i     = head.i_upper;
      fe_upper_q     = head.q_upper;
      fe_lower_valid = head.valid_lower && !lower_done;
      fe_lower_start = head.start_lower;
      fe_lower_i     = head.i_lower;
      fe_lower_q     = head.q_lower;
    end
  end

  always @(posedge clk) begin
    if (source.size() != 0) begin
      if (fe_upper_valid && fe_upper_ready)
        upper_done = 1'b1;
      if (fe_lower_valid && fe_lower_ready)
        lower_done = 1'b1;
      // A beat held back by a resynchronization is dropped, because the
      // entry would wait for it while the other sideband has to go on.
      if (fe_lower_valid && !fe_lower_ready && fe_upper_ready)
        lower_done = 1'b1;
      if (fe_upper_valid && !fe_upper_ready && fe_lower_ready)
        upper_done = 1'b1;
      if ((upper_done || !source[0].valid_upper) && (lower_done || !source[0].valid_lower)) begin
        void'(source.pop_front());
        upper_done = 1'b0;
        lower_done = 1'b0;
        applied    = 1'b0;
      end
    end
  end

  function automatic entry_t gap_entry();
    entry_t e;
    e.valid_upper = 1'b0;
    e.start_upper = 1'b0;
    e.i_upper     = 8'($urandom());
    e.q_upper     = 8'($urandom());
    e.valid_lower = 1'b0;
    e.start_lower = 1'b0;
    e.i_lower     = 8'($urandom());
    e.q_lower     = 8'($urandom());
    e.set_enable  = 1'b0;
    e.enable      = 2'b00;
    return e;
  endfunction

  function automatic entry_t beat_entry(input logic [1:0] on, input logic [1:0] starts);
    entry_t e;
    e             = gap_entry();
    e.valid_upper = on[0];
    e.start_upper = starts[0];
    e.valid_lower = on[1];
    e.start_lower = starts[1];
    return e;
  endfunction

  function automatic void push_gaps(input int count);
    repeat (count)
      source.push_back(gap_entry());
  endfunction

  // Beat pairs on the sidebands in on, the first with start, and random
  // gaps between them
  function automatic void push_block(input logic [1:0] on, input int length, input int gap_percent);
    for (int n = 0; n < length; n++) begin
      if ($urandom_range(0, 99) < gap_percent)
        push_gaps($urandom_range(1, 3));
      source.push_back(beat_entry(on, n == 0 ? on : 2'b00));
    end
  endfunction

  // The last count entries carry no start flag
  function automatic void clear_starts(input int count);
    for (int n = 1; n <= count; n++) begin
      source[source.size() - n].start_upper = 1'b0;
      source[source.size() - n].start_lower = 1'b0;
    end
  endfunction

  task automatic wait_empty();
    wait (source.size() == 0 && level_upper == 4'd0 && !slot_active);
    @(posedge clk);
  endtask

  function automatic void push_enable(input logic [1:0] enable);
    entry_t e;
    e            = gap_entry();
    e.set_enable = 1'b1;
    e.enable     = enable;
    source.push_back(e);
    push_gaps(3);
  endfunction

  task automatic drain();
    int guard;
    guard = 0;
    while (source.size() != 0 && guard < 200000) begin
      @(posedge clk);
      guard++;
    end
    check(source.size() == 0, "source did not drain");
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    int gap;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    debug = $test$plusargs("debug");

    repeat (5) @(negedge clk);
    reset = 1'b0;
    run   = 1'b1;

    // both sidebands, back to back and with gaps
    push_enable(2'b11);
    for (int n = 0; n < 12; n++)
      push_block(2'b11, 64, n < 4 ? 0 : 10);
    drain();

    // sustained rate: one block pair every slot
    wait_empty();
    begin
      int     first_commit;
      longint first_cycle;
      real    per_block;
      first_commit = committed;
      for (int n = 0; n < 24; n++)
        push_block(2'b11, 64, 0);
      wait (committed == first_commit + 1);
      first_cycle = last_commit_cycle;
      wait (committed == first_commit + 24);
      per_block = real'(last_commit_cycle - first_cycle) / 23.0;
      $display("LANES %0d: %.2f cycles per block pair, sustained", LANES, per_block);
      check(per_block <= real'(SLOT_CYCLES), $sformatf("%.2f cycles per block pair, more than a slot", per_block));
    end

    // full buffers: stop the slots, keep streaming, then drain
    run = 1'b0;
    for (int n = 0; n < 12; n++)
      push_block(2'b11, 64, 0);
    repeat (2000) @(posedge clk);
    check(level_upper == 4'd8, $sformatf("buffer level %0d with slots stopped, expected 8", level_upper));
    check(!fe_upper_ready && !fe_lower_ready, "ready high with the buffers full");
    run = 1'b1;
    drain();

    // a pause just before the last beat of a block with seven blocks held
    wait_empty();
    run = 1'b0;
    for (int n = 0; n < 7; n++)
      push_block(2'b11, 64, 0);
    push_block(2'b11, 63, 0);
    drain();
    repeat (50) @(posedge clk);
    push_block(2'b11, 1, 0);
    clear_starts(1);
    drain();
    repeat (20) @(posedge clk);
    check(level_upper == 4'd8, $sformatf("buffer level %0d after the last beat of the eighth block", level_upper));
    run = 1'b1;
    repeat (100) @(posedge clk);

    // early start, missing start, lone start, framing faults
    push_block(2'b11, 30, 0);
    push_block(2'b11, 64, 0);
    push_block(2'b11, 64, 0);
    push_block(2'b11, 10, 0);
    clear_starts(10);
    push_block(2'b11, 64, 0);
    push_block(2'b11, 64, 0);
    source[source.size() - 20].start_lower = 1'b1;
    push_block(2'b11, 64, 0);
    source.push_back(beat_entry(2'b01, 2'b00));
    source.push_back(beat_entry(2'b10, 2'b00));
    push_block(2'b11, 64, 0);
    source[source.size() - 40] = beat_entry(2'b01, 2'b00);
    source.push_back(beat_entry(2'b10, 2'b00));
    push_block(2'b11, 64, 0);
    push_block(2'b11, 64, 0);
    drain();

    // one sideband alone, then the other joins at a block start
    push_enable(2'b01);
    push_block(2'b01, 64, 5);
    push_block(2'b01, 64, 5);
    push_enable(2'b11);
    push_block(2'b11, 64, 5);
    push_enable(2'b10);
    push_block(2'b10, 64, 5);
    push_enable(2'b11);
    push_block(2'b11, 64, 5);
    drain();

    // enables changed inside a block
    push_block(2'b11, 20, 0);
    push_enable(2'b01);
    push_block(2'b01, 64, 0);
    push_block(2'b01, 30, 0);
    push_enable(2'b11);
    push_block(2'b11, 64, 0);
    push_block(2'b11, 64, 0);
    drain();

    // reset in mid-block
    push_block(2'b11, 64, 0);
    push_block(2'b11, 64, 0);
    fork
      drain();
      begin
        repeat (100) @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
      end
    join
    push_enable(2'b11);
    push_block(2'b11, 64, 0);
    drain();

    // random mix, with the slots stopped now and then
    for (int n = 0; n < 60; n++) begin
      gap = $urandom_range(0, 30);
      case ($urandom_range(0, 9))
        0: begin
          push_block(2'b11, $urandom_range(1, 63), gap);
        end
        1: begin
          push_block(2'b11, 64, 0);
          source[source.size() - $urandom_range(1, 63)].start_lower = 1'b1;
        end
        2: begin
          push_block(2'b11, 64, gap);
          source.push_back(beat_entry(2'b01, 2'b01));
          source.push_back(beat_entry(2'b10, 2'b10));
        end
        3: begin
          push_block(2'b11, 64, 0);
          push_block(2'b11, $urandom_range(1, 20), 0);
          clear_starts(1);
        end
        4: begin
          run = $urandom_range(0, 2) != 0;
        end
        default: begin
          push_block(2'b11, 64, gap);
        end
      endcase
      while (source.size() > 100) begin
        @(posedge clk);
        if (level_upper == 4'd8 && $urandom_range(0, 99) == 0)
          run = 1'b1;
      end
    end
    run = 1'b1;
    drain();

    // a last block pair brings out the tail of the one before it
    push_block(2'b11, 64, 0);
    wait_empty();
    repeat (3 * SLOT_CYCLES) @(posedge clk);

    check(rtl_drops == model_drops, $sformatf("%0d drops counted, expected %0d", rtl_drops, model_drops));
    check(queue.size() == 0, $sformatf("%0d committed blocks never read", queue.size()));
    $display("LANES %0d: %0d blocks committed, %0d slots, %0d drops, %0d samples checked",
             LANES, committed, slots, model_drops, checked_samples);
    if (errors == 0)
      $display("PASS framer_buffer");
    else
      $display("FAIL framer_buffer: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(2ms);
    $error("watchdog");
    $finish;
  end

endmodule
