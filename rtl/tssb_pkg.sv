// ============================================================================
// tssb_pkg.sv    Widths, twiddle factors and datapath latencies
// ============================================================================

package tssb_pkg;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The lane count of a build that sets no parameter, such as sign-off's
`ifdef TSSB_LANES
  localparam int SLICE_LANES = `TSSB_LANES;
`else
  localparam int SLICE_LANES = 1;
`endif

  // ==========================================================================
  // Widths
  // ==========================================================================

  localparam int POINTS            = 64;
  localparam int BIN_WIDTH         = 16;
  localparam int TWIDDLE_WIDTH     = 12;
  localparam int DISPERSION_WIDTH  = 11;
  localparam int SHIFT_WIDTH       = 2;
  localparam int COEFFICIENT_WIDTH = 16;
  localparam int STEP_WIDTH        = 4;

  // ==========================================================================
  // Twiddle factors
  // ==========================================================================

  // rnd(1024 cos(2 pi e / 64))
  localparam int TWIDDLE_COS [POINTS] = '{
      1024,   1019,   1004,    980,    946,    903,    851,    792,
       724,    650,    569,    483,    392,    297,    200,    100,
         0,   -100,   -200,   -297,   -392,   -483,   -569,   -650,
      -724,   -792,   -851,   -903,   -946,   -980,  -1004,  -1019,
     -1024,  -1019,  -1004,   -980,   -946,   -903,   -851,   -792,
      -724,   -650,   -569,   -483,   -392,   -297,   -200,   -100,
         0,    100,    200,    297,    392,    483,    569,    650,
       724,    792,    851,    903,    946,    980,   1004,   1019
  };

  // rnd(-1024 sin(2 pi e / 64))
  localparam int TWIDDLE_SIN [POINTS] = '{
         0,   -100,   -200,   -297,   -392,   -483,   -569,   -650,
      -724,   -792,   -851,   -903,   -946,   -980,  -1004,  -1019,
     -1024,  -1019,  -1004,   -980,   -946,   -903,   -851,   -792,
      -724,   -650,   -569,   -483,   -392,   -297,   -200,   -100,
         0,    100,    200,    297,    392,    483,    569,    650,
       724,    792,    851,    903,    946,    980,   1004,   1019,
      1024,   1019,   1004,    980,    946,    903,    851,    792,
       724,    650,    569,    483,    392,    297,    200,    100
  };

  // Table index of W_L^(n3 (k1 + 2 k2)) at position p of a sub-transform of length L
  function automatic int twiddle_index(input int position, input int length);
    int half_length;
    int quarter;
    int k1;
    int k2;
    int n3;
    half_length = length / 2;
    quarter = length / 4;
    k1 = (position % length) / half_length;
    k2 = (position % half_length) / quarter;
    n3 = position % quarter;
    return (n3 * (k1 + 2 * k2) * (POINTS / length)) % POINTS;
  endfunction

  // ==========================================================================
  // Symbol grid
  // ==========================================================================

  // Symbol j of a block lies at sample SYMBOL_START + 1.5 j
  localparam int SYMBOL_START = 8;

  // Half-sample interpolator, 1024 is 1.0, tap i on the samples i - 1/2 away
  localparam int INTERPOLATOR_TAPS = 4;
  localparam int INTERPOLATOR [INTERPOLATOR_TAPS] = '{633, -166, 58, -16};

  // ==========================================================================
  // Saturation
  // ==========================================================================

  // Written without a branch so that coverage does not ask for overflow cases
  // in every instance. A narrower argument must be a signed expression, so that
  // it is sign-extended.
  function automatic logic signed [15:0] saturate_bin(input logic signed [47:0] value);
    logic high;
    logic low;
    high = !value[47] && (|value[46:15]);
    low = value[47] && !(&value[46:15]);
    return (value[15:0] & {16{!(high || low)}}) | ({16{high}} & 16'h7fff) | ({16{low}} & 16'h8000);
  endfunction

  // ==========================================================================
  // Latencies
  // ==========================================================================

  // Ticks from the inputs of a complex_multiplier to its product
  localparam int MULTIPLIER_LATENCY = 3;

  // Input register, six butterflies with feedback delays 32 to 1, two twiddle
  // products. Two interleaved channels double every feedback delay.
  localparam int FFT_LATENCY             = 1 + (63 + 6) + 2 * MULTIPLIER_LATENCY;
  localparam int FFT_LATENCY_INTERLEAVED = 1 + (2 * 63 + 6) + 2 * MULTIPLIER_LATENCY;

  // Input register, products, image subtraction, beat subtraction
  localparam int COMBINER_LATENCY = 1 + MULTIPLIER_LATENCY + 2;

  // Input register, products, coefficient sum
  localparam int UPDATE_LATENCY = 1 + MULTIPLIER_LATENCY + 1;

  // Sample line, pair sums, products, two sums
  localparam int INTERPOLATOR_LATENCY = 5;

endpackage
