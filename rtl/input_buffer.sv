// ======================================================================
// input_buffer.sv    Eight-block sample buffer of one sideband
// ======================================================================

module input_buffer #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,

  // Samples and block commits from the framer
  input  logic               write_sample,
  input  logic [5:0]         write_index,
  input  logic [7:0]         write_i,
  input  logic [7:0]         write_q,
  input  logic               commit,
  input  logic               commit_valid,

  // Read-out, driven by the slot sequencer. slot_cycle counts from 0 in
  // the first cycle of a slot (0 to 63, or 0 to 127 at one lane).
  input  logic               slot_active,
  input  logic [6:0]         slot_cycle,
  output logic [3:0]         level,
  output logic               head_valid,
  output logic signed [15:0] sample_re,
  output logic signed [15:0] sample_im,

  // Memory wrapper (mem_sp_256x32)
  output logic               memory_read_enable,
  output logic               memory_write_enable,
  output logic [7:0]         memory_address,
  output logic [31:0]        memory_write_data,
  input  logic [31:0]        memory_read_data
);

  // Slot cycles per sample
  localparam int SPACING = 3 - LANES;

  // ====================================================================
  // Block pointers and tags
  // ====================================================================

  logic [2:0] write_block;
  logic [2:0] read_block;
  logic [7:0] block_valid;
  logic       read_issue;
  logic [4:0] read_word;
  logic       release_block;

  assign head_valid = block_valid[read_block];

  // The head block is released with the read of its last word. Slot
  // cycles follow each other without a gap, so the flag is set a cycle
  // ahead from the slot position, which keeps slot_active off the level.
  localparam logic [6:0] LAST_READ = 7'(62 * SPACING);

  always_ff @(posedge clk) begin
    if (reset)
      release_block <= 1'b0;
    else
      release_block <= slot_active && slot_cycle == LAST_READ - 7'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_block <= 3'd0;
      read_block  <= 3'd0;
      level       <= 4'd0;
      block_valid <= 8'd0;
    end else begin
      if (commit) begin
        write_block              <= write_block + 3'd1;
        block_valid[write_block] <= commit_valid;
      end
      if (release_block)
        read_block <= read_block + 3'd1;
      level <= level + {3'd0, commit} - {3'd0, release_block};
    end
  end

  // ====================================================================
  // Write side
  // ====================================================================

  // Two samples make a word. The word waits in pending_word for a cycle
  // without a read; reads are never in consecutive cycles and words come
  // at most every second cycle, so one word of room is enough.
  logic [15:0] even_sample;
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [31:0] pending_word;
  logic        word_complete;

  assign word_complete = write_sample && write_index[0];

  always_ff @(posedge clk) begin
    if (write_sample && !write_index[0])
      even_sample <= {write_q, write_i};
  end

  always_ff @(posedge clk) begin
    if (word_complete) begin
      pending_word    <= {write_q, write_i, even_sample};
      pending_address <= {write_block, write_index[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending_valid <= 1'b0;
    else if (word_complete)
      pending_valid <= 1'b1;
    else if (!read_issue)
      pending_valid <= 1'b0;
  end

  // ====================================================================
  // Memory port
  // ====================================================================

  // Word w of the head block is read in slot cycle 2 w (4 w at one lane)
  assign read_issue = slot_active && slot_cycle[SPACING-1:0] == '0;
  assign read_word  = slot_cycle[SPACING+4:SPACING];

  assign memory_read_enable  = read_issue;
  assign memory_write_enable = pending_valid && !read_issue;
  assign memory_address      = read_issue ? {read_block, read_word} : pending_address;
  assign memory_write_data   = pending_word;

  // ====================================================================
  // Read-out
  // ====================================================================

  // The wrapper output holds word w from two cycles after its read until
  // the next read lands. Sample j is taken in slot cycle 2 + SPACING j
  // and shown from the cycle after, so the last two samples of a block
  // leave in the first cycles of the next slot. Outside slots the sample
  // holds, as the gated transforms do.
  logic [6:0] take_position;
  logic       high_half;
  logic [7:0] sample_i;
  logic [7:0] sample_q;

  assign take_position = slot_cycle - 7'd2;
  assign high_half     = take_position[SPACING-1];

  always_ff @(posedge clk) begin
    if (slot_active) begin
      if (high_half) begin
        sample_i <= memory_read_data[23:16];
        sample_q <= memory_read_data[31:24];
      end else begin
        sample_i <= memory_read_data[7:0];
        sample_q <= memory_read_data[15:8];
      end
    end
  end

  // Transform input is x * 64
  assign sample_re = {{2{sample_i[7]}}, sample_i, 6'd0};
  assign sample_im = {{2{sample_q[7]}}, sample_q, 6'd0};

endmodule
