// ============================================================================
// slot_sequencer.sv    Slot timing, block tags and memory schedule
// ============================================================================

module slot_sequencer #(
  parameter int LANES           = 2,
  parameter int LEAD            = 3,    // cycles from a slot decision to its first tick
  parameter int FORWARD_START   = 3,
  parameter int STORE_START     = 79,
  parameter int COMBINE_START   = 110,
  parameter int INVERSE_START   = 116,
  parameter int OUTPUT_START    = 192,
  parameter int ERROR_START     = 367,
  parameter int UPDATE_START    = 443,
  parameter int WRITE_START     = 448,
  parameter int FREEZE_FIRST    = 5,    // first slot after a block whose freeze tag gates its update
  parameter int STEP_SLOT       = 6,    // slot after a block whose step exponent its update uses
  localparam int TICKS          = 3 - LANES,
  localparam int SLOT           = 64 * TICKS,
  localparam int CYCLE_BITS     = $clog2(SLOT)
) (
  input  logic                  clk,
  input  logic                  reset,

  // Control registers
  input  logic                  run,
  input  logic                  run_set,
  input  logic                  freeze_upper,
  input  logic                  freeze_lower,
  input  logic [3:0]            step_upper,
  input  logic [3:0]            step_lower,

  // Block pairs completed by the framer, taken by slots
  input  logic                  block_commit,
  input  logic                  commit_valid_upper,
  input  logic                  commit_valid_lower,
  output logic                  block_take,

  // Status
  output logic                  slot_running,
  output logic [1:0]            update_busy,

  // Time base of the gated units
  output logic                  slot_tick,
  output logic [CYCLE_BITS-1:0] slot_cycle,
  output logic [2:0]            slot_index,

  // Clock gate enables by sideband, open in reset
  output logic                  slot_enable,
  output logic [1:0]            forward_enable,
  output logic [1:0]            inverse_enable,
  output logic [1:0]            error_enable,
  output logic [1:0]            update_enable,

  // Transform markers
  output logic                  forward_first,
  output logic                  inverse_first,
  output logic                  error_first,

  // Tags of the blocks at the ticks
  output logic [1:0]            other_valid,
  output logic [1:0]            output_valid,

  // Combiner reads, issued two cycles before the tick that takes the data
  output logic                  mirror_read_enable,
  output logic [5:0]            mirror_read_address,
  output logic [1:0]            dispersion_read_enable,
  output logic [4:0]            dispersion_read_address,
  output logic [1:0]            combine_read_enable,
  output logic [5:0]            combine_read_address,
  output logic                  combine_own_high,
  output logic                  combine_mirror_high,
  output logic                  combine_sideband,
  output logic                  combine_bypass,
  output logic [1:0]            combine_bypass_delay,

  // Update reads
  output logic [1:0][1:0]       spectra_read_enable,    // [sideband][macro]
  output logic [6:0]            spectra_read_address,
  output logic                  spectra_macro,
  output logic                  update_own_high,
  output logic                  update_mirror_high,
  output logic [1:0]            update_read_enable,
  output logic [5:0]            update_read_address,
  output logic [1:0][3:0]       update_step,
  output logic                  update_sideband,

  // Update writes
  output logic [1:0]            update_write_enable,
  output logic [5:0]            update_write_address
);

  // ==========================================================================
  // Schedule helpers
  // ==========================================================================

  localparam int COMBINE_AGE  = COMBINE_START / SLOT;
  localparam int OUTPUT_AGE   = OUTPUT_START / SLOT;
  localparam int UPDATE_AGE   = UPDATE_START / SLOT;
  localparam int WRITE_AGE    = WRITE_START / SLOT;

  // Ages of the blocks that a unit holds while it works from first to last
  localparam int FORWARD_FIRST_AGE = FORWARD_START / SLOT;
  localparam int FORWARD_LAST_AGE  = (STORE_START + SLOT - 1) / SLOT;
  localparam int INVERSE_FIRST_AGE = INVERSE_START / SLOT;
  localparam int INVERSE_LAST_AGE  = (OUTPUT_START + SLOT - 1) / SLOT;
  localparam int ERROR_FIRST_AGE   = ERROR_START / SLOT;
  localparam int ERROR_LAST_AGE    = (UPDATE_START + SLOT - 1) / SLOT;
  localparam int UPDATE_FIRST_AGE  = UPDATE_START / SLOT;
  localparam int UPDATE_LAST_AGE   = (WRITE_START + SLOT - 1) / SLOT;

  localparam int HISTORY = UPDATE_LAST_AGE + 1;
  localparam int FREEZES = UPDATE_LAST_AGE - FREEZE_FIRST + 1;

  function automatic logic [5:0] bit_reverse(input logic [5:0] value);
    for (int i = 0; i < 6; i++) begin
      bit_reverse[i] = value[5-i];
    end
  endfunction

  // Word of a bin in the mirror layout, and whether it is the high half
  function automatic logic [4:0] bin_word(input logic [5:0] bin);
    if (bin[4:0] == 5'd0) begin
      bin_word = 5'd0;
    end else if (!bin[5]) begin
      bin_word = bin[4:0];
    end else begin
      bin_word = 5'(6'd0 - bin);
    end
  endfunction

  function automatic logic bin_high(input logic [5:0] bin);
    bin_high = bin[5];
  endfunction

  function automatic logic mirror_high(input logic [5:0] bin);
    mirror_high = (bin[4:0] != 5'd0) ? !bin[5] : bin[5];
  endfunction

  // Position, sideband and block age of a unit at offset START in a slot
  function automatic logic [CYCLE_BITS-1:0] relative_cycle(input logic [CYCLE_BITS-1:0] cycle, input int start);
    relative_cycle = cycle - CYCLE_BITS'(start % SLOT);
  endfunction

  function automatic logic [5:0] cycle_position(input logic [CYCLE_BITS-1:0] cycle, input int start);
    logic [CYCLE_BITS-1:0] relative;
    relative = relative_cycle(cycle, start);
    cycle_position = relative[CYCLE_BITS-1 -: 6];
  endfunction

  function automatic logic cycle_sideband(input logic [CYCLE_BITS-1:0] cycle, input int start);
    logic [CYCLE_BITS-1:0] relative;
    relative = relative_cycle(cycle, start);
    cycle_sideband = (TICKS == 2) ? relative[0] : 1'b0;
  endfunction

  function automatic logic cycle_older(input logic [CYCLE_BITS-1:0] cycle, input int start);
    cycle_older = cycle < CYCLE_BITS'(start % SLOT);
  endfunction

  // ==========================================================================
  // Slot flags
  // ==========================================================================

  // Every flag is fixed when the slot is decided and travels with the slot
  // through the lead stages, so that each consumer sees the flags of the
  // slot that its own stage belongs to.

  typedef struct packed {
    logic [1:0]      tag_clear;        // freeze tag clear
    logic [1:0]      forward_open;
    logic [1:0]      inverse_open;
    logic [1:0]      error_open;
    logic [1:0]      update_open;
    logic [1:0]      combine_near;     // valid, block of the combiner from its edge on
    logic [1:0]      combine_far;      // valid, block of the combiner before its edge
    logic [1:0]      output_near;
    logic [1:0]      output_far;
    logic [1:0]      write_live;       // update of the writing block is written
    logic [1:0]      read_live;        // update of the next block may be written
    logic [1:0][3:0] step_near;
    logic [1:0][3:0] step_far;
  } slot_flags_t;

  typedef struct packed {
    logic                  active;
    logic [CYCLE_BITS-1:0] cycle;
    logic [2:0]            index;
    slot_flags_t           flags;
  } stage_t;

  // ==========================================================================
  // Waiting block pairs
  // ==========================================================================

  // The input buffers count a block until its last word is read, which is
  // after the next slot is decided, so the sequencer keeps its own count
  // and the tags of every block pair not yet taken.

  logic [1:0] waiting_tags [8];
  logic [2:0] waiting_head;
  logic [2:0] waiting_tail;
  logic [3:0] waiting_count;
  logic       block_ready;
  logic       start;

  assign block_ready = waiting_count != 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting_head <= 3'd0;
      waiting_tail <= 3'd0;
      waiting_count <= 4'd0;
    end else begin
      if (block_commit) begin
        waiting_tail <= waiting_tail + 3'd1;
      end
      if (start) begin
        waiting_head <= waiting_head + 3'd1;
      end
      waiting_count <= waiting_count + 4'(block_commit) - 4'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (block_commit) begin
      waiting_tags[waiting_tail] <= {commit_valid_lower, commit_valid_upper};
    end
  end

  // ==========================================================================
  // Block tag history
  // ==========================================================================

  // Entry a holds the block of the slot a slots before the last decided one

  logic [1:0]       valid_history  [HISTORY];
  logic [1:0]       freeze_history [FREEZES];
  logic [1:0][3:0]  step_history   [2];
  logic             clear;

  logic [1:0]       new_valid;
  logic [1:0]       new_freeze;
  logic [1:0][3:0]  new_step;

  // Tags by age for the slot being decided, age 0 being its own block
  logic [1:0]       valid_age  [HISTORY];
  logic [1:0]       freeze_age [FREEZES];
  logic [1:0][3:0]  step_age   [2];

  assign clear = run_set;
  assign new_valid = waiting_tags[waiting_head];
  assign new_freeze = {freeze_lower, freeze_upper};
  assign new_step = {step_lower, step_upper};

  // A freeze set while no slot runs also marks the last slot. The update
  // whose first bins were read in that slot is then not written over a
  // coefficient that APB changed before the next one.
  logic [1:0] last_freeze;

  assign last_freeze = freeze_history[0] | (new_freeze & {2{!slot_running}});

  always_comb begin
    valid_age[0] = new_valid;
    for (int a = 1; a < HISTORY; a++) begin
      valid_age[a] = clear ? 2'b00 : valid_history[a-1];
    end
    freeze_age[0] = new_freeze;
    freeze_age[1] = last_freeze;
    for (int a = 2; a < FREEZES; a++) begin
      freeze_age[a] = freeze_history[a-1];
    end
    step_age[0] = new_step;
    step_age[1] = step_history[0];
  end

  // ==========================================================================
  // Flags of a new slot
  // ==========================================================================

  function automatic logic [1:0] any_valid(input int first, input int last);
    any_valid = 2'b00;
    for (int a = first; a <= last; a++) begin
      any_valid |= valid_age[a];
    end
  endfunction

  // Freeze tags clear over every known slot from FREEZE_FIRST after a block
  function automatic logic [1:0] freeze_clear(input int age);
    freeze_clear = 2'b11;
    for (int a = 0; a < FREEZES; a++) begin
      if (a <= age - FREEZE_FIRST) begin
        freeze_clear &= ~freeze_age[a];
      end
    end
  endfunction

  slot_flags_t new_flags;

  always_comb begin
    new_flags.tag_clear = ~new_freeze;
    new_flags.forward_open = any_valid(FORWARD_FIRST_AGE, FORWARD_LAST_AGE);
    new_flags.inverse_open = any_valid(INVERSE_FIRST_AGE, INVERSE_LAST_AGE);
    new_flags.error_open = any_valid(ERROR_FIRST_AGE, ERROR_LAST_AGE) & ~new_freeze;
    new_flags.update_open = any_valid(UPDATE_FIRST_AGE, UPDATE_LAST_AGE) & ~new_freeze;
    new_flags.combine_near = valid_age[COMBINE_AGE];
    new_flags.combine_far = valid_age[COMBINE_AGE + 1];
    new_flags.output_near = valid_age[OUTPUT_AGE];
    new_flags.output_far = valid_age[OUTPUT_AGE + 1];
    new_flags.write_live = {2{&valid_age[WRITE_AGE]}} & freeze_clear(WRITE_AGE);
    new_flags.read_live = {2{&valid_age[UPDATE_AGE]}} & freeze_clear(UPDATE_AGE);
    new_flags.step_near = step_age[UPDATE_AGE - STEP_SLOT];
    new_flags.step_far = step_age[UPDATE_AGE + 1 - STEP_SLOT];
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Stage LEAD describes the cycle LEAD cycles ahead and stage 0 the
  // current one. A slot is decided in stage LEAD and its ticks follow in
  // stage 0.

  stage_t      stage [LEAD+1];
  slot_flags_t kept_flags [LEAD+1];

  assign start = run && block_ready && (!stage[LEAD].active || stage[LEAD].cycle == CYCLE_BITS'(SLOT - 1));

  // Reset and a new run leave no valid block inside, but the gates of a
  // running slot stay as decided so that no unit loses part of a slot.
  always_comb begin
    for (int k = 0; k <= LEAD; k++) begin
      kept_flags[k] = stage[k].flags;
      if (clear) begin
        kept_flags[k].combine_near = '0;
        kept_flags[k].combine_far = '0;
        kept_flags[k].output_near = '0;
        kept_flags[k].output_far = '0;
        kept_flags[k].write_live = '0;
        kept_flags[k].read_live = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k <= LEAD; k++) begin
        stage[k].active <= 1'b0;
        stage[k].cycle <= CYCLE_BITS'(SLOT - 1);
        stage[k].index <= 3'd7;
        stage[k].flags <= '0;
      end
    end else begin
      if (start) begin
        stage[LEAD].active <= 1'b1;
        stage[LEAD].cycle <= '0;
        stage[LEAD].index <= stage[LEAD].index + 3'd1;
        stage[LEAD].flags <= new_flags;
      end else begin
        stage[LEAD].active <= stage[LEAD].active && stage[LEAD].cycle != CYCLE_BITS'(SLOT - 1);
        stage[LEAD].cycle <= (stage[LEAD].active && stage[LEAD].cycle != CYCLE_BITS'(SLOT - 1)) ? stage[LEAD].cycle + 1'b1 : stage[LEAD].cycle;
        stage[LEAD].flags <= kept_flags[LEAD];
      end
      for (int k = 0; k < LEAD; k++) begin
        stage[k].active <= stage[k+1].active;
        stage[k].cycle <= stage[k+1].cycle;
        stage[k].index <= stage[k+1].index;
        stage[k].flags <= kept_flags[k+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_take <= 1'b0;
    end else begin
      block_take <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int a = 0; a < HISTORY; a++) begin
        valid_history[a] <= 2'b00;
      end
    end else if (start) begin
      for (int a = 0; a < HISTORY; a++) begin
        valid_history[a] <= valid_age[a];
      end
    end else if (clear) begin
      for (int a = 0; a < HISTORY; a++) begin
        valid_history[a] <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int a = 0; a < FREEZES; a++) begin
        freeze_history[a] <= 2'b11;
      end
      step_history[0] <= '0;
      step_history[1] <= '0;
    end else if (start) begin
      for (int a = 0; a < FREEZES; a++) begin
        freeze_history[a] <= freeze_age[a];
      end
      step_history[0] <= step_age[0];
      step_history[1] <= step_age[1];
    end else begin
      freeze_history[0] <= last_freeze;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    slot_running = 1'b0;
    update_busy = 2'b00;
    for (int k = 0; k <= LEAD; k++) begin
      slot_running |= stage[k].active;
      update_busy |= {2{stage[k].active}} & stage[k].flags.tag_clear;
    end
  end

  // ==========================================================================
  // Time base and clock gates
  // ==========================================================================

  assign slot_tick = stage[0].active;
  assign slot_cycle = stage[0].cycle;
  assign slot_index = stage[0].index;

  logic       slot_open;
  logic [1:0] forward_open;
  logic [1:0] inverse_open;
  logic [1:0] error_open;
  logic [1:0] update_open;

  always_ff @(posedge clk) begin
    slot_open <= stage[1].active;
    forward_open <= {2{stage[1].active}} & stage[1].flags.forward_open;
    inverse_open <= {2{stage[1].active}} & stage[1].flags.inverse_open;
    error_open <= {2{stage[1].active}} & stage[1].flags.error_open;
    update_open <= {2{stage[1].active}} & stage[1].flags.update_open;
  end

  assign slot_enable = reset || slot_open;
  assign forward_enable = {2{reset}} | forward_open;
  assign inverse_enable = {2{reset}} | inverse_open;
  assign error_enable = {2{reset}} | error_open;
  assign update_enable = {2{reset}} | update_open;

  // Gating rules outside reset, checked against the tags that each slot was
  // decided with. They read the registers behind the enables, because
  // disable iff sees reset after the edge that ends it, while the enables
  // sampled before that edge still hold it. A variable named only in a
  // function body can be read after the edge, when the start of a slot has
  // already shifted the tags, so each window is registered at the edge that
  // decides a slot, as the slot flags are.
  function automatic logic block_inside(input int first, input int last, input int sideband);
    block_inside = 1'b0;
    for (int a = first; a <= last; a++) begin
      block_inside |= valid_age[a][sideband];
    end
  endfunction

  // The rules start after a reset of eight clocks or more. A register's
  // first value is unknown, and a random start can show the synchronized
  // reset for a clock or two, so the start is marked by a pattern, which a
  // random first value matches once in 65,536 starts.
  localparam logic [15:0] RULES_ARMED = 16'hA5C3;

  logic [7:0]  reset_history;
  logic [15:0] rules_armed = '0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], reset};
    if (reset)
      rules_armed <= (&reset_history) ? RULES_ARMED : '0;
  end

  for (genvar s = 0; s < 2; s++) begin : g_gate_rules
    logic [LEAD:0] forward_inside;
    logic [LEAD:0] inverse_inside;
    logic [LEAD:0] error_inside;
    logic [LEAD:0] update_inside;

    always_ff @(posedge clk) begin
      forward_inside <= {forward_inside[LEAD-1:0], block_inside(FORWARD_FIRST_AGE, FORWARD_LAST_AGE, s)};
      inverse_inside <= {inverse_inside[LEAD-1:0], block_inside(INVERSE_FIRST_AGE, INVERSE_LAST_AGE, s)};
      error_inside <= {error_inside[LEAD-1:0], block_inside(ERROR_FIRST_AGE, ERROR_LAST_AGE, s)};
      update_inside <= {update_inside[LEAD-1:0], block_inside(UPDATE_FIRST_AGE, UPDATE_LAST_AGE, s)};
    end

    closed_without_slot: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      !slot_running |-> !forward_open[s] && !inverse_open[s] && !error_open[s] && !update_open[s]);

    closed_when_frozen: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && !stage[0].flags.tag_clear[s] |-> !error_open[s] && !update_open[s]);

    fixed_in_slot: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && stage[0].cycle != '0 |-> $stable(forward_open[s]) && $stable(inverse_open[s]) && $stable(error_open[s]) && $stable(update_open[s]));

    forward_with_block: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && stage[0].cycle == '0 && forward_open[s] |-> forward_inside[LEAD]);

    inverse_with_block: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && stage[0].cycle == '0 && inverse_open[s] |-> inverse_inside[LEAD]);

    error_with_block: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && stage[0].cycle == '0 && error_open[s] |-> error_inside[LEAD]);

    update_with_block: assert property (@(posedge clk) disable iff (reset || rules_armed != RULES_ARMED)
      stage[0].active && stage[0].cycle == '0 && update_open[s] |-> update_inside[LEAD]);
  end

  always_ff @(posedge clk) begin
    forward_first <= stage[1].cycle == CYCLE_BITS'(FORWARD_START % SLOT);
    inverse_first <= stage[1].cycle == CYCLE_BITS'(INVERSE_START % SLOT);
    error_first <= stage[1].cycle == CYCLE_BITS'(ERROR_START % SLOT);
  end

  // ==========================================================================
  // Tags at the ticks
  // ==========================================================================

  logic [1:0] combine_valid;

  always_comb begin
    combine_valid = cycle_older(stage[0].cycle, COMBINE_START) ? stage[0].flags.combine_far : stage[0].flags.combine_near;
    other_valid = {combine_valid[0], combine_valid[1]};
    output_valid = cycle_older(stage[0].cycle, OUTPUT_START) ? stage[0].flags.output_far : stage[0].flags.output_near;
  end

  // ==========================================================================
  // Combiner reads
  // ==========================================================================

  // The address registers load from stage 3, so that the memories see them
  // two cycles before the tick that takes the data out of the wrapper.

  logic [5:0] combine_bin;
  logic [2:0] combine_block;
  logic       combine_read_sideband;

  assign combine_bin = bit_reverse(cycle_position(stage[3].cycle, COMBINE_START));
  assign combine_block = stage[3].index - 3'(COMBINE_AGE) - 3'(cycle_older(stage[3].cycle, COMBINE_START));
  assign combine_read_sideband = cycle_sideband(stage[3].cycle, COMBINE_START);

  always_ff @(posedge clk) begin
    mirror_read_enable <= stage[3].active && !combine_read_sideband;
    mirror_read_address <= {combine_block[0], bin_word(combine_bin)};
    dispersion_read_address <= bin_word(combine_bin);
    combine_read_address <= combine_bin;
    if (TICKS == 2) begin
      dispersion_read_enable <= {stage[3].active && combine_read_sideband, stage[3].active && !combine_read_sideband};
      combine_read_enable <= {stage[3].active && combine_read_sideband, stage[3].active && !combine_read_sideband};
    end else begin
      dispersion_read_enable <= {2{stage[3].active}};
      combine_read_enable <= {2{stage[3].active}};
    end
  end

  // Half selects at the tick that takes the data
  logic [5:0] combine_take_bin;

  assign combine_take_bin = bit_reverse(cycle_position(stage[1].cycle, COMBINE_START));

  // The mirror half of a few bins is written too late for the memory read,
  // so it comes from the other transform output, delayed as needed.
  function automatic int bypass_delay(input int position);
    int bin;
    int mirror;
    int written;
    int taken;
    bin = 0;
    mirror = 0;
    for (int i = 0; i < 6; i++) begin
      bin |= ((position >> i) & 1) << (5 - i);
    end
    for (int i = 0; i < 6; i++) begin
      mirror |= ((((64 - bin) % 64) >> i) & 1) << (5 - i);
    end
    written = STORE_START + TICKS * mirror;
    taken = COMBINE_START + TICKS * position;
    return (written > taken - 3) ? taken - written : -1;
  endfunction

  logic [63:0]     bypass_table;
  logic [1:0]      bypass_delay_table [64];

  for (genvar p = 0; p < 64; p++) begin : g_bypass
    assign bypass_table[p] = bypass_delay(p) >= 0;
    assign bypass_delay_table[p] = (bypass_delay(p) >= 0) ? 2'(bypass_delay(p)) : 2'd0;
  end

  always_ff @(posedge clk) begin
    combine_bypass <= bypass_table[cycle_position(stage[1].cycle, COMBINE_START)];
    combine_bypass_delay <= bypass_delay_table[cycle_position(stage[1].cycle, COMBINE_START)];
  end

  always_ff @(posedge clk) begin
    combine_own_high <= bin_high(combine_take_bin);
    combine_mirror_high <= mirror_high(combine_take_bin);
    combine_sideband <= cycle_sideband(stage[1].cycle, COMBINE_START);
  end

  // ==========================================================================
  // Update reads
  // ==========================================================================

  logic [5:0] update_bin;
  logic [2:0] update_block;
  logic       update_read_sideband;
  logic [1:0] update_read_live;

  assign update_bin = bit_reverse(cycle_position(stage[3].cycle, UPDATE_START));
  assign update_block = stage[3].index - 3'(UPDATE_AGE) - 3'(cycle_older(stage[3].cycle, UPDATE_START));
  assign update_read_sideband = cycle_sideband(stage[3].cycle, UPDATE_START);

  // The block before the edge is written in this slot, the one after it in
  // the next slot, unless a later freeze tag stops it there.
  always_comb begin
    update_read_live = cycle_older(stage[3].cycle, UPDATE_START) ? stage[3].flags.write_live : stage[3].flags.read_live;
    update_read_live &= {2{stage[3].active}};
    if (TICKS == 2) begin
      update_read_live &= {update_read_sideband, !update_read_sideband};
    end
  end

  // The update of a sideband reads the spectra of the other one
  always_ff @(posedge clk) begin
    spectra_read_enable[0] <= {update_read_live[1] && update_block[2], update_read_live[1] && !update_block[2]};
    spectra_read_enable[1] <= {update_read_live[0] && update_block[2], update_read_live[0] && !update_block[2]};
    spectra_read_address <= {update_block[1:0], bin_word(update_bin)};
    update_read_enable <= update_read_live;
    update_read_address <= update_bin;
  end

  logic [5:0] update_take_bin;
  logic [2:0] update_take_block;

  assign update_take_bin = bit_reverse(cycle_position(stage[1].cycle, UPDATE_START));
  assign update_take_block = stage[1].index - 3'(UPDATE_AGE) - 3'(cycle_older(stage[1].cycle, UPDATE_START));

  always_ff @(posedge clk) begin
    spectra_macro <= update_take_block[2];
    update_own_high <= bin_high(update_take_bin);
    update_mirror_high <= mirror_high(update_take_bin);
    update_sideband <= cycle_sideband(stage[1].cycle, UPDATE_START);
    update_step <= cycle_older(stage[1].cycle, UPDATE_START) ? stage[1].flags.step_far : stage[1].flags.step_near;
  end

  // ==========================================================================
  // Update writes
  // ==========================================================================

  logic [1:0] write_live;
  logic       write_sideband;

  assign write_sideband = cycle_sideband(stage[1].cycle, WRITE_START);

  always_comb begin
    write_live = {2{stage[1].active}} & stage[1].flags.write_live;
    if (TICKS == 2) begin
      write_live &= {write_sideband, !write_sideband};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_write_enable <= 2'b00;
    end else begin
      update_write_enable <= write_live & ~{2{clear}};
    end
    update_write_address <= bit_reverse(cycle_position(stage[1].cycle, WRITE_START));
  end

endmodule
