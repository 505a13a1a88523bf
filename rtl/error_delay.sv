// ============================================================================
// error_delay.sv    Symbol error delay and error transform grid
// ============================================================================

module error_delay
  import tssb_pkg::*;
#(
  parameter int LANES       = 2,
  parameter int ERROR_START = 210,  // tick of the strobe of symbol 0
  parameter int GRID_START  = 367,  // tick of grid position 0 at the error transform
  localparam int TICKS      = 3 - LANES,
  localparam int SLOT       = 64 * TICKS,
  localparam int CYCLE_BITS = $clog2(SLOT)
) (
  input  logic                  clk,
  input  logic                  line_clk,   // clk gated to the error strobes
  input  logic [CYCLE_BITS-1:0] slot_cycle,
  input  logic                  error_strobe,
  input  logic signed [9:0]     error_re,
  input  logic signed [9:0]     error_im,
  output logic signed [15:0]    grid_re,
  output logic signed [15:0]    grid_im
);

  // ==========================================================================
  // Taps of each grid position
  // ==========================================================================

  // A grid position takes up to three errors through the selects below.
  // At the position of even symbol 2k they are 2k (weight 1024) and the odd
  // symbols 2k-1 and 2k+1 (h2 each). At the other positions they are the
  // odd symbol half a sample away (h1), the one 2.5 samples away (h3) and
  // the one 3.5 samples away (h4).

  localparam int SELECTS = 3;
  localparam int AHEAD   = 4;

  function automatic int grid_symbol(input int position, input int select);
    int offset;
    int group;
    int symbol;
    offset = position - SYMBOL_START + 3;
    group = offset / 3 - 1;
    if (offset < 0) begin
      return -1;
    end
    case (offset % 3)
      0: symbol = (select == 0) ? 2 * group : (select == 1) ? 2 * group - 1 : 2 * group + 1;
      1: symbol = (select == 0) ? 2 * group + 1 : (select == 1) ? 2 * group - 1 : 2 * group + 3;
      default: symbol = (select == 0) ? 2 * group + 1 : (select == 1) ? 2 * group + 3 : 2 * group - 1;
    endcase
    return (symbol >= 0 && symbol < 32) ? symbol : -1;
  endfunction

  // The errors shift one place at each strobe, so an error waits for a
  // number of later strobes that depends on where its grid position falls
  // in the strobe pattern. The taps are fixed at elaboration.

  function automatic int strobe_tick(input int symbol);
    return ERROR_START + TICKS * (3 * (symbol / 2) + 2 * (symbol % 2));
  endfunction

  function automatic int ceiling_division(input int numerator, input int divisor);
    if (numerator >= 0) begin
      return (numerator + divisor - 1) / divisor;
    end
    return -((-numerator) / divisor);
  endfunction

  // Place of an error in the line at the tick that selects it: the number
  // of strobes of blocks 0 to 15 from its own up to that tick, less one.
  // The strobes are counted a symbol at a time over the blocks, since
  // elaboration limits the steps of a constant function.
  function automatic int tap_depth(input int symbol, input int position);
    int first;
    int last;
    int count;
    int low;
    int high;
    first = strobe_tick(symbol);
    last = GRID_START + TICKS * position - (AHEAD - 1);
    count = 0;
    for (int other = 0; other < 32; other++) begin
      low = ceiling_division(first - strobe_tick(other), SLOT);
      high = ceiling_division(last - strobe_tick(other), SLOT) - 1;
      low = (low < 0) ? 0 : low;
      high = (high > 15) ? 15 : high;
      count += (high >= low) ? high - low + 1 : 0;
    end
    return count - 1;
  endfunction

  function automatic int lowest_depth(input int select);
    int depth;
    int here;
    depth = 1 << 30;
    for (int p = 0; p < 64; p++) begin
      if (grid_symbol(p, select) >= 0) begin
        here = tap_depth(grid_symbol(p, select), p);
        depth = (here < depth) ? here : depth;
      end
    end
    return depth;
  endfunction

  function automatic int highest_depth(input int select);
    int depth;
    int here;
    depth = 0;
    for (int p = 0; p < 64; p++) begin
      if (grid_symbol(p, select) >= 0) begin
        here = tap_depth(grid_symbol(p, select), p);
        depth = (here > depth) ? here : depth;
      end
    end
    return depth;
  endfunction

  localparam int LOW_DEPTH [SELECTS]  = '{lowest_depth(0), lowest_depth(1), lowest_depth(2)};
  localparam int HIGH_DEPTH [SELECTS] = '{highest_depth(0), highest_depth(1), highest_depth(2)};

  function automatic int deepest();
    int depth;
    depth = 0;
    for (int select = 0; select < SELECTS; select++) begin
      depth = (HIGH_DEPTH[select] > depth) ? HIGH_DEPTH[select] : depth;
    end
    return depth;
  endfunction

  function automatic int widest();
    int taps;
    taps = 2;
    for (int select = 0; select < SELECTS; select++) begin
      if (HIGH_DEPTH[select] - LOW_DEPTH[select] + 1 > taps) begin
        taps = HIGH_DEPTH[select] - LOW_DEPTH[select] + 1;
      end
    end
    return taps;
  endfunction

  localparam int LINE_DEPTH           = deepest();
  localparam int SELECT_BITS          = $clog2(widest());

  logic [SELECT_BITS-1:0] tap_table [SELECTS][64];
  logic [SELECTS-1:0]     used_table [64];
  logic [63:0]            even_table;

  for (genvar p = 0; p < 64; p++) begin : g_table
    for (genvar select = 0; select < SELECTS; select++) begin : g_select
      if (grid_symbol(p, select) < 0) begin : g_unused
        assign tap_table[select][p] = '0;
        assign used_table[p][select] = 1'b0;
      end else begin : g_used
        assign tap_table[select][p] = SELECT_BITS'(tap_depth(grid_symbol(p, select), p) - LOW_DEPTH[select]);
        assign used_table[p][select] = 1'b1;
      end
    end
    assign even_table[p] = p >= SYMBOL_START && (p - SYMBOL_START) % 3 == 0;
  end

  // ==========================================================================
  // Error line
  // ==========================================================================

  // The line shifts on a clock that runs only at the error strobes. Even
  // places hold the complement, so each place loads from the inverted output
  // of the place before, the only output of the kit's flip-flops.

  logic signed [19:0] line [LINE_DEPTH+1];
  logic signed [19:0] line_value [LINE_DEPTH+1];

  always_ff @(posedge line_clk) begin
    line[0] <= ~{error_im, error_re};
    for (int i = 1; i <= LINE_DEPTH; i++) begin
      line[i] <= ~line[i-1];
    end
  end

  for (genvar i = 0; i <= LINE_DEPTH; i++) begin : g_line_value
    assign line_value[i] = (i % 2 == 0) ? ~line[i] : line[i];
  end

  // ==========================================================================
  // Selects
  // ==========================================================================

  // Taps are chosen AHEAD ticks before the grid register presents the position

  logic [CYCLE_BITS-1:0]  ahead_relative;
  logic [5:0]             ahead_position;
  logic [SELECT_BITS-1:0] tap [SELECTS];
  logic [SELECTS-1:0]     used;
  logic                   even_position;

  assign ahead_relative = slot_cycle + CYCLE_BITS'(AHEAD) - CYCLE_BITS'(GRID_START % SLOT);
  assign ahead_position = ahead_relative[CYCLE_BITS-1 -: 6];

  always_ff @(posedge clk) begin
    for (int select = 0; select < SELECTS; select++) begin
      tap[select] <= tap_table[select][ahead_position];
    end
    used <= used_table[ahead_position] & {SELECTS{!(TICKS == 2 && ahead_relative[0])}};
    even_position <= even_table[ahead_position];
  end

  logic signed [19:0] chosen [SELECTS];
  logic signed [9:0]  chosen_re [SELECTS];
  logic signed [9:0]  chosen_im [SELECTS];
  logic               even_1;

  // Taps past the deepest one of a select are never chosen and repeat it
  always_ff @(posedge clk) begin
    for (int select = 0; select < SELECTS; select++) begin
      if (used[select]) begin
        chosen[select] <= line_value[LOW_DEPTH[select] + ((int'(tap[select]) <= HIGH_DEPTH[select] - LOW_DEPTH[select]) ? int'(tap[select]) : HIGH_DEPTH[select] - LOW_DEPTH[select])];
      end else begin
        chosen[select] <= '0;
      end
    end
    even_1 <= even_position;
  end

  for (genvar select = 0; select < SELECTS; select++) begin : g_parts
    assign chosen_re[select] = chosen[select][9:0];
    assign chosen_im[select] = chosen[select][19:10];
  end

  // ==========================================================================
  // Products and grid
  // ==========================================================================

  // The first select weighs an even symbol by 1024 and an odd one by h1
  logic signed [20:0] product_re [SELECTS];
  logic signed [20:0] product_im [SELECTS];
  logic signed [20:0] total_re;
  logic signed [20:0] total_im;

  always_ff @(posedge clk) begin
    if (even_1) begin
      product_re[0] <= 21'(chosen_re[0]) * 21'sd1024;
      product_im[0] <= 21'(chosen_im[0]) * 21'sd1024;
      product_re[1] <= 21'(chosen_re[1]) * 21'(INTERPOLATOR[1]);
      product_im[1] <= 21'(chosen_im[1]) * 21'(INTERPOLATOR[1]);
      product_re[2] <= 21'(chosen_re[2]) * 21'(INTERPOLATOR[1]);
      product_im[2] <= 21'(chosen_im[2]) * 21'(INTERPOLATOR[1]);
    end else begin
      product_re[0] <= 21'(chosen_re[0]) * 21'(INTERPOLATOR[0]);
      product_im[0] <= 21'(chosen_im[0]) * 21'(INTERPOLATOR[0]);
      product_re[1] <= 21'(chosen_re[1]) * 21'(INTERPOLATOR[2]);
      product_im[1] <= 21'(chosen_im[1]) * 21'(INTERPOLATOR[2]);
      product_re[2] <= 21'(chosen_re[2]) * 21'(INTERPOLATOR[3]);
      product_im[2] <= 21'(chosen_im[2]) * 21'(INTERPOLATOR[3]);
    end
  end

  // G = rnd(sum, 5), at most 13,550 in magnitude
  assign total_re = product_re[0] + product_re[1] + product_re[2] + 21'sd16;
  assign total_im = product_im[0] + product_im[1] + product_im[2] + 21'sd16;

  always_ff @(posedge clk) begin
    grid_re <= total_re[20:5];
    grid_im <= total_im[20:5];
  end

endmodule
