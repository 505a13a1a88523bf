// ============================================================================
// error_delay.sv    Symbol error delay and error transform grid
// ============================================================================

module error_delay #(
  parameter int LANES       = 2,
  parameter int ERROR_START = 210,  // tick of the strobe of symbol 0
  parameter int GRID_START  = 367,  // tick of grid position 0 at the error transform
  localparam int TICKS      = 3 - LANES,
  localparam int SLOT       = 64 * TICKS,
  localparam int CYCLE_BITS = $clog2(SLOT)
) (
  input  logic                  clk,
  input  logic [CYCLE_BITS-1:0] slot_cycle,
  input  logic                  error_strobe,
  input  logic signed [9:0]     error_re,
  input  logic signed [9:0]     error_im,
  output logic signed [15:0]    grid_re,
  output logic signed [15:0]    grid_im
);

  // ==========================================================================
  // Tap of each grid position
  // ==========================================================================

  // The errors shift one place at each strobe, so an error waits for a
  // number of later strobes that depends on where its grid position falls
  // in the strobe pattern. The tap of each position is fixed at elaboration.

  function automatic int strobe_tick(input int symbol);
    return ERROR_START + TICKS * (3 * (symbol / 2) + 2 * (symbol % 2));
  endfunction

  function automatic int grid_symbol(input int position);
    return 2 * ((position - 16) / 3) + (((position - 16) % 3 == 0) ? 0 : 1);
  endfunction

  // Place of the error of a grid position in the tick before it is needed
  function automatic int tap_depth(input int position);
    int first;
    int last;
    int count;
    first = strobe_tick(grid_symbol(position));
    last = GRID_START + TICKS * position - 1;
    count = 0;
    for (int block = 0; block < 16; block++) begin
      for (int symbol = 0; symbol < 32; symbol++) begin
        if (block * SLOT + strobe_tick(symbol) >= first && block * SLOT + strobe_tick(symbol) < last) begin
          count++;
        end
      end
    end
    return count - 1;
  endfunction

  function automatic int lowest_depth();
    int depth;
    depth = tap_depth(16);
    for (int p = 17; p < 64; p++) begin
      if (tap_depth(p) < depth) begin
        depth = tap_depth(p);
      end
    end
    return depth;
  endfunction

  function automatic int highest_depth();
    int depth;
    depth = tap_depth(16);
    for (int p = 17; p < 64; p++) begin
      if (tap_depth(p) > depth) begin
        depth = tap_depth(p);
      end
    end
    return depth;
  endfunction

  localparam int LOW_DEPTH   = lowest_depth();
  localparam int HIGH_DEPTH  = highest_depth();
  localparam int TAPS        = HIGH_DEPTH - LOW_DEPTH + 1;
  localparam int SELECT_BITS = (TAPS > 1) ? $clog2(TAPS) : 1;

  logic [SELECT_BITS-1:0] tap_table [64];
  logic [63:0]            double_table;

  for (genvar p = 0; p < 64; p++) begin : g_table
    if (p < 16) begin : g_overlap
      assign tap_table[p] = '0;
      assign double_table[p] = 1'b0;
    end else begin : g_symbol
      assign tap_table[p] = SELECT_BITS'(tap_depth(p) - LOW_DEPTH);
      assign double_table[p] = (p - 16) % 3 == 0;
    end
  end

  // ==========================================================================
  // Error line
  // ==========================================================================

  logic signed [19:0] line [HIGH_DEPTH+1];

  always_ff @(posedge clk) begin
    if (error_strobe) begin
      line[0] <= {error_im, error_re};
      for (int i = 1; i <= HIGH_DEPTH; i++) begin
        line[i] <= line[i-1];
      end
    end
  end

  // ==========================================================================
  // Grid
  // ==========================================================================

  // Tap and scale are chosen two ticks ahead for the position that the grid
  // register presents at the following tick.

  logic [CYCLE_BITS-1:0]  ahead_relative;
  logic [5:0]             ahead_position;
  logic [SELECT_BITS-1:0] tap;
  logic                   zero;
  logic                   double;

  assign ahead_relative = slot_cycle + CYCLE_BITS'(2) - CYCLE_BITS'(GRID_START % SLOT);
  assign ahead_position = ahead_relative[CYCLE_BITS-1 -: 6];

  always_ff @(posedge clk) begin
    tap <= tap_table[ahead_position];
    double <= double_table[ahead_position];
    zero <= ahead_position < 6'd16 || (TICKS == 2 && ahead_relative[0]);
  end

  logic signed [19:0] window [2**SELECT_BITS];
  logic signed [19:0] chosen;
  logic signed [9:0]  chosen_re;
  logic signed [9:0]  chosen_im;

  // Taps past the deepest one are never chosen and repeat it
  for (genvar i = 0; i < 2**SELECT_BITS; i++) begin : g_window
    assign window[i] = line[(i < TAPS) ? LOW_DEPTH + i : HIGH_DEPTH];
  end

  assign chosen = window[tap];
  assign chosen_re = chosen[9:0];
  assign chosen_im = chosen[19:10];

  // The transform input is g times 16, with g = 2e at the even symbols
  always_ff @(posedge clk) begin
    if (zero) begin
      grid_re <= '0;
      grid_im <= '0;
    end else if (double) begin
      grid_re <= {chosen_re[9], chosen_re, 5'd0};
      grid_im <= {chosen_im[9], chosen_im, 5'd0};
    end else begin
      grid_re <= {{2{chosen_re[9]}}, chosen_re, 4'd0};
      grid_im <= {{2{chosen_im[9]}}, chosen_im, 4'd0};
    end
  end

endmodule
