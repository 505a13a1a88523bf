// ============================================================================
// spectrum_store.sv    Forward bins into mirror and spectra memories
// ============================================================================

module spectrum_store #(
  parameter int LANES = 2,
  parameter int START = 79,     // tick of position 0 of this sideband's bins
  localparam int TICKS      = 3 - LANES,
  localparam int SLOT       = 64 * TICKS,
  localparam int CYCLE_BITS = $clog2(SLOT)
) (
  input  logic                  clk,
  input  logic                  tick,
  input  logic [CYCLE_BITS-1:0] slot_cycle,
  input  logic [2:0]            slot_index,
  input  logic signed [15:0]    bin_re,
  input  logic signed [15:0]    bin_im,

  output logic                  mirror_write_enable,
  output logic [5:0]            mirror_write_address,
  output logic [63:0]           mirror_write_data,
  output logic [63:0]           mirror_write_mask,

  output logic [1:0]            spectra_write_enable,
  output logic [6:0]            spectra_write_address,
  output logic [63:0]           spectra_write_data,
  output logic [63:0]           spectra_write_mask
);

  // ==========================================================================
  // Position of the next tick
  // ==========================================================================

  logic [CYCLE_BITS-1:0] next_cycle;
  logic [2:0]            next_index;
  logic [CYCLE_BITS-1:0] relative;
  logic [5:0]            position;
  logic [5:0]            bin;
  logic [2:0]            block;
  logic [4:0]            word;
  logic                  mine;

  assign next_cycle = slot_cycle + 1'b1;
  assign next_index = slot_index + 3'(slot_cycle == CYCLE_BITS'(SLOT - 1));
  assign relative = next_cycle - CYCLE_BITS'(START % SLOT);
  assign position = relative[CYCLE_BITS-1 -: 6];
  assign mine = (TICKS == 1) || !relative[0];
  assign block = next_index - 3'(START / SLOT) - 3'(next_cycle < CYCLE_BITS'(START % SLOT));

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      bin[i] = position[5-i];
    end
    if (bin[4:0] == 5'd0) begin
      word = 5'd0;
    end else if (!bin[5]) begin
      word = bin[4:0];
    end else begin
      word = 5'(6'd0 - bin);
    end
  end

  // ==========================================================================
  // Mirror memory
  // ==========================================================================

  // The transform output goes straight to the macro, because the combiner
  // waits on the last mirror half of a block.

  logic       mirror_mine;
  logic       mirror_high;
  logic       mirror_macro;
  logic [6:0] mirror_spectra_address;

  always_ff @(posedge clk) begin
    mirror_mine <= mine;
    mirror_high <= bin[5];
    mirror_write_address <= {block[0], word};
    mirror_macro <= block[2];
    mirror_spectra_address <= {block[1:0], word};
  end

  assign mirror_write_enable = tick && mirror_mine;
  assign mirror_write_data = {bin_im, bin_re, bin_im, bin_re};
  assign mirror_write_mask = mirror_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // ==========================================================================
  // Input spectra memories
  // ==========================================================================

  // One tick later than the mirror memory, to cross the floorplan

  logic spectra_mine;
  logic spectra_macro;
  logic spectra_high;

  always_ff @(posedge clk) begin
    spectra_mine <= mirror_mine;
    spectra_macro <= mirror_macro;
    spectra_high <= mirror_high;
    spectra_write_address <= mirror_spectra_address;
    spectra_write_data <= mirror_write_data;
  end

  assign spectra_write_enable = {tick && spectra_mine && spectra_macro, tick && spectra_mine && !spectra_macro};
  assign spectra_write_mask = spectra_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

endmodule
