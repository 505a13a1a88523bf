// ============================================================================
// tssb_slice.sv    Twin-single-sideband joint receiver slice
// ============================================================================

module tssb_slice
  import tssb_pkg::*;
#(
  parameter int LANES = SLICE_LANES
) (
  input  logic        clk_dsp,
  input  logic        pclk,
  input  logic        dsp_rst_n,
  input  logic        presetn,

  // Field inputs
  input  logic        fe_upper_valid,
  output logic        fe_upper_ready,
  input  logic [7:0]  fe_upper_i,
  input  logic [7:0]  fe_upper_q,
  input  logic        fe_upper_start,
  input  logic        fe_lower_valid,
  output logic        fe_lower_ready,
  input  logic [7:0]  fe_lower_i,
  input  logic [7:0]  fe_lower_q,
  input  logic        fe_lower_start,

  // Equalized symbols
  output logic        dm_upper_valid,
  output logic [9:0]  dm_upper_i,
  output logic [9:0]  dm_upper_q,
  output logic        dm_lower_valid,
  output logic [9:0]  dm_lower_i,
  output logic [9:0]  dm_lower_q,

  // APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Scan, stitched after placement
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // Ticks are the cycles of running slots. Every start below is the tick,
  // counted from the first tick of slot n, at which position 0 of block n
  // (upper sideband at one lane) is presented to the unit.

  localparam int TICKS      = 3 - LANES;
  localparam int SLOT       = 64 * TICKS;
  localparam int CYCLE_BITS = $clog2(SLOT);
  localparam int TRANSFORM  = (LANES == 2) ? FFT_LATENCY : FFT_LATENCY_INTERLEAVED;

  // Sample j of the input buffers reaches the forward transform at 3 + j
  localparam int FORWARD_START = 3;
  localparam int STORE_START   = FORWARD_START + TRANSFORM;

  // Wait for the later half of every mirror word, two of them bypassed at
  // two lanes. At one lane the first symbol must not leave before slot n+3,
  // which sets a later start.
  localparam int PAIR_WAIT     = (LANES == 2) ? 31 : 66;

  // Ticks from sample 0 at the output stage to symbol 0 at the port
  localparam int FIRST_SYMBOL  = (SYMBOL_START + 3) * TICKS + INTERPOLATOR_LATENCY;
  localparam int EARLIEST_SLOT = 3 * SLOT - FIRST_SYMBOL - COMBINER_LATENCY - TRANSFORM;
  localparam int COMBINE_START = (STORE_START + PAIR_WAIT > EARLIEST_SLOT) ? STORE_START + PAIR_WAIT : EARLIEST_SLOT;
  localparam int INVERSE_START = COMBINE_START + COMBINER_LATENCY;
  localparam int OUTPUT_START  = INVERSE_START + TRANSFORM;
  localparam int SYMBOL_TICK   = OUTPUT_START + INTERPOLATOR_LATENCY;
  localparam int STROBE_START  = OUTPUT_START + FIRST_SYMBOL + 2;

  // Coefficients of block n are written in slot n+7, so the error path
  // is placed backwards from there.
  localparam int WRITE_START   = 7 * SLOT;
  localparam int UPDATE_START  = WRITE_START - UPDATE_LATENCY;
  localparam int ERROR_START   = UPDATE_START - TRANSFORM;

  // The error transform of block n takes its first nonzero input in slot
  // n+5 and the update engine starts on it in slot n+6, so the freeze tags
  // of slots n+5 to n+7 and the step of slot n+6 decide its update.
  localparam int FREEZE_FIRST  = 5;
  localparam int STEP_SLOT     = 6;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic dsp_reset_n_sync;
  logic pclk_reset_n_sync;
  logic dsp_reset_pclk_n_sync;
  logic dsp_reset;
  logic apb_reset;
  logic dsp_in_reset;

  synchronizer u_dsp_reset_sync (
    .clk(clk_dsp),
    .d  (dsp_rst_n),
    .q  (dsp_reset_n_sync)
  );

  synchronizer u_pclk_reset_sync (
    .clk(pclk),
    .d  (presetn),
    .q  (pclk_reset_n_sync)
  );

  synchronizer u_dsp_reset_pclk_sync (
    .clk(pclk),
    .d  (dsp_rst_n),
    .q  (dsp_reset_pclk_n_sync)
  );

  assign dsp_reset = !dsp_reset_n_sync;
  assign apb_reset = !pclk_reset_n_sync;
  assign dsp_in_reset = !dsp_reset_pclk_n_sync;

  assign scan_out = 8'd0;

  // ==========================================================================
  // APB and control registers
  // ==========================================================================

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  apb_slave u_apb (
    .clk               (pclk),
    .reset             (apb_reset),
    .dsp_in_reset      (dsp_in_reset),
    .psel              (apb_psel),
    .penable           (apb_penable),
    .pwrite            (apb_pwrite),
    .paddr             (apb_paddr[11:2]),
    .pwdata            (apb_pwdata),
    .pstrb             (apb_pstrb),
    .prdata            (apb_prdata),
    .pready            (apb_pready),
    .pslverr           (apb_pslverr),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_write_data(request_write_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .response_read_data(response_read_data),
    .response_error    (response_error)
  );

  logic        run;
  logic        run_set;
  logic        enable_upper;
  logic        enable_lower;
  logic        freeze_upper;
  logic        freeze_lower;
  logic [3:0]  step_upper;
  logic [3:0]  step_lower;
  logic        slot_running;
  logic        block_take;
  logic [1:0]  update_busy;
  logic [3:0]  buffer_level;
  logic        block_dropped;
  logic [1:0]  coefficient_table_write;
  logic [1:0]  coefficient_table_read;
  logic [1:0]  dispersion_table_write;
  logic [1:0]  dispersion_table_read;
  logic [5:0]  table_entry;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;

  logic [63:0] mirror_read_data        [2];
  logic [45:0] dispersion_read_data    [2];
  logic [63:0] coefficient_a_read_data [2];
  logic [63:0] coefficient_b_read_data [2];
  logic [63:0] spectra_read_data       [2][2];

  control_regs u_regs (
    .clk                        (clk_dsp),
    .reset                      (dsp_reset),
    .request                    (request),
    .request_address            (request_address),
    .request_write              (request_write),
    .request_write_data         (request_write_data),
    .request_strobe             (request_strobe),
    .acknowledge                (acknowledge),
    .response_read_data         (response_read_data),
    .response_error             (response_error),
    .run                        (run),
    .run_set                    (run_set),
    .enable_upper               (enable_upper),
    .enable_lower               (enable_lower),
    .freeze_upper               (freeze_upper),
    .freeze_lower               (freeze_lower),
    .step_upper                 (step_upper),
    .step_lower                 (step_lower),
    .slot_running               (slot_running),
    .slot_start                 (block_take),
    .freeze_in_effect_upper     (freeze_upper && !update_busy[0]),
    .freeze_in_effect_lower     (freeze_lower && !update_busy[1]),
    .buffer_level               (buffer_level),
    .block_dropped              (block_dropped),
    .coefficient_table_write    (coefficient_table_write),
    .coefficient_table_read     (coefficient_table_read),
    .dispersion_table_write     (dispersion_table_write),
    .dispersion_table_read      (dispersion_table_read),
    .table_entry                (table_entry),
    .table_write_data           (table_write_data),
    .table_write_mask           (table_write_mask),
    .coefficient_read_data_upper(coefficient_b_read_data[0]),
    .coefficient_read_data_lower(coefficient_b_read_data[1]),
    .dispersion_read_data_upper (dispersion_read_data[0]),
    .dispersion_read_data_lower (dispersion_read_data[1])
  );

  // ==========================================================================
  // Slot sequencer
  // ==========================================================================

  logic                  block_commit;
  logic                  commit_valid_upper;
  logic                  commit_valid_lower;
  logic                  slot_tick;
  logic [CYCLE_BITS-1:0] slot_cycle;
  logic [2:0]            slot_index;
  logic                  slot_enable;
  logic [1:0]            forward_enable;
  logic [1:0]            inverse_enable;
  logic [1:0]            error_enable;
  logic [1:0]            update_enable;
  logic                  forward_first;
  logic                  inverse_first;
  logic                  error_first;
  logic [1:0]            other_valid;
  logic [1:0]            output_valid;
  logic                  mirror_read_enable;
  logic [5:0]            mirror_read_address;
  logic [1:0]            dispersion_read_enable;
  logic [4:0]            dispersion_read_address;
  logic [1:0]            combine_read_enable;
  logic [5:0]            combine_read_address;
  logic                  combine_own_high;
  logic                  combine_mirror_high;
  logic                  combine_sideband;
  logic                  combine_bypass;
  logic [1:0]            combine_bypass_delay;
  logic [1:0][1:0]       spectra_read_enable;
  logic [6:0]            spectra_read_address;
  logic                  spectra_macro;
  logic                  update_own_high;
  logic                  update_mirror_high;
  logic [1:0]            update_read_enable;
  logic [5:0]            update_read_address;
  logic [1:0][3:0]       update_step;
  logic                  update_sideband;
  logic [1:0]            update_write_enable;
  logic [5:0]            update_write_address;

  slot_sequencer #(
    .LANES        (LANES),
    .FORWARD_START(FORWARD_START),
    .STORE_START  (STORE_START),
    .COMBINE_START(COMBINE_START),
    .INVERSE_START(INVERSE_START),
    .OUTPUT_START (OUTPUT_START),
    .ERROR_START  (ERROR_START),
    .UPDATE_START (UPDATE_START),
    .WRITE_START  (WRITE_START),
    .FREEZE_FIRST (FREEZE_FIRST),
    .STEP_SLOT    (STEP_SLOT)
  ) u_sequencer (
    .clk                    (clk_dsp),
    .reset                  (dsp_reset),
    .run                    (run),
    .run_set                (run_set),
    .freeze_upper           (freeze_upper),
    .freeze_lower           (freeze_lower),
    .step_upper             (step_upper),
    .step_lower             (step_lower),
    .block_commit           (block_commit),
    .commit_valid_upper     (commit_valid_upper),
    .commit_valid_lower     (commit_valid_lower),
    .block_take             (block_take),
    .slot_running           (slot_running),
    .update_busy            (update_busy),
    .slot_tick              (slot_tick),
    .slot_cycle             (slot_cycle),
    .slot_index             (slot_index),
    .slot_enable            (slot_enable),
    .forward_enable         (forward_enable),
    .inverse_enable         (inverse_enable),
    .error_enable           (error_enable),
    .update_enable          (update_enable),
    .forward_first          (forward_first),
    .inverse_first          (inverse_first),
    .error_first            (error_first),
    .other_valid            (other_valid),
    .output_valid           (output_valid),
    .mirror_read_enable     (mirror_read_enable),
    .mirror_read_address    (mirror_read_address),
    .dispersion_read_enable (dispersion_read_enable),
    .dispersion_read_address(dispersion_read_address),
    .combine_read_enable    (combine_read_enable),
    .combine_read_address   (combine_read_address),
    .combine_own_high       (combine_own_high),
    .combine_mirror_high    (combine_mirror_high),
    .combine_sideband       (combine_sideband),
    .combine_bypass         (combine_bypass),
    .combine_bypass_delay   (combine_bypass_delay),
    .spectra_read_enable    (spectra_read_enable),
    .spectra_read_address   (spectra_read_address),
    .spectra_macro          (spectra_macro),
    .update_own_high        (update_own_high),
    .update_mirror_high     (update_mirror_high),
    .update_read_enable     (update_read_enable),
    .update_read_address    (update_read_address),
    .update_step            (update_step),
    .update_sideband        (update_sideband),
    .update_write_enable    (update_write_enable),
    .update_write_address   (update_write_address)
  );

  // ==========================================================================
  // Framer and input buffers
  // ==========================================================================

  logic       write_upper;
  logic       write_lower;
  logic [5:0] write_index_upper;
  logic [5:0] write_index_lower;
  logic [7:0] upper_i;
  logic [7:0] upper_q;
  logic [7:0] lower_i;
  logic [7:0] lower_q;

  input_framer u_framer (
    .clk               (clk_dsp),
    .reset             (dsp_reset),
    .enable_upper      (enable_upper),
    .enable_lower      (enable_lower),
    .buffer_level      (buffer_level),
    .fe_upper_valid    (fe_upper_valid),
    .fe_upper_start    (fe_upper_start),
    .fe_upper_i        (fe_upper_i),
    .fe_upper_q        (fe_upper_q),
    .fe_upper_ready    (fe_upper_ready),
    .fe_lower_valid    (fe_lower_valid),
    .fe_lower_start    (fe_lower_start),
    .fe_lower_i        (fe_lower_i),
    .fe_lower_q        (fe_lower_q),
    .fe_lower_ready    (fe_lower_ready),
    .write_upper       (write_upper),
    .write_lower       (write_lower),
    .write_index_upper (write_index_upper),
    .write_index_lower (write_index_lower),
    .upper_i           (upper_i),
    .upper_q           (upper_q),
    .lower_i           (lower_i),
    .lower_q           (lower_q),
    .commit            (block_commit),
    .commit_valid_upper(commit_valid_upper),
    .commit_valid_lower(commit_valid_lower),
    .block_dropped     (block_dropped)
  );

  logic [6:0]         buffer_cycle;
  logic signed [15:0] input_re [2];
  logic signed [15:0] input_im [2];

  assign buffer_cycle = 7'(slot_cycle);

  logic        input_read_enable  [2];
  logic        input_write_enable [2];
  logic [7:0]  input_address      [2];
  logic [31:0] input_write_data   [2];
  logic [31:0] input_read_data    [2];
  logic [3:0]  lower_level;
  logic        upper_head_valid;
  logic        lower_head_valid;

  input_buffer #(
    .LANES(LANES)
  ) u_input_buffer_upper (
    .clk                (clk_dsp),
    .reset              (dsp_reset),
    .write_sample       (write_upper),
    .write_index        (write_index_upper),
    .write_i            (upper_i),
    .write_q            (upper_q),
    .commit             (block_commit),
    .commit_valid       (commit_valid_upper),
    .slot_active        (slot_tick),
    .slot_cycle         (buffer_cycle),
    .level              (buffer_level),
    .head_valid         (upper_head_valid),
    .sample_re          (input_re[0]),
    .sample_im          (input_im[0]),
    .memory_read_enable (input_read_enable[0]),
    .memory_write_enable(input_write_enable[0]),
    .memory_address     (input_address[0]),
    .memory_write_data  (input_write_data[0]),
    .memory_read_data   (input_read_data[0])
  );

  input_buffer #(
    .LANES(LANES)
  ) u_input_buffer_lower (
    .clk                (clk_dsp),
    .reset              (dsp_reset),
    .write_sample       (write_lower),
    .write_index        (write_index_lower),
    .write_i            (lower_i),
    .write_q            (lower_q),
    .commit             (block_commit),
    .commit_valid       (commit_valid_lower),
    .slot_active        (slot_tick),
    .slot_cycle         (buffer_cycle),
    .level              (lower_level),
    .head_valid         (lower_head_valid),
    .sample_re          (input_re[1]),
    .sample_im          (input_im[1]),
    .memory_read_enable (input_read_enable[1]),
    .memory_write_enable(input_write_enable[1]),
    .memory_address     (input_address[1]),
    .memory_write_data  (input_write_data[1]),
    .memory_read_data   (input_read_data[1])
  );

  mem_sp_256x32 u_input_memory_upper (
    .clk         (clk_dsp),
    .read_enable (input_read_enable[0]),
    .write_enable(input_write_enable[0]),
    .address     (input_address[0]),
    .write_data  (input_write_data[0]),
    .read_data   (input_read_data[0])
  );

  mem_sp_256x32 u_input_memory_lower (
    .clk         (clk_dsp),
    .read_enable (input_read_enable[1]),
    .write_enable(input_write_enable[1]),
    .address     (input_address[1]),
    .write_data  (input_write_data[1]),
    .read_data   (input_read_data[1])
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // The store, output stage and error delay of a sideband run in every
  // slot, the transforms and update engines only as the sequencer decides.

  logic slot_clock [2];

  clock_gate u_clock_gate_slot_upper (
    .clk        (clk_dsp),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gated_clk  (slot_clock[0])
  );

  clock_gate u_clock_gate_slot_lower (
    .clk        (clk_dsp),
    .enable     (slot_enable),
    .test_enable(scan_en),
    .gated_clk  (slot_clock[1])
  );

  // ==========================================================================
  // Spectral stores
  // ==========================================================================

  logic signed [15:0] forward_re [2];
  logic signed [15:0] forward_im [2];

  logic        mirror_write_enable   [2];
  logic [5:0]  mirror_write_address  [2];
  logic [63:0] mirror_write_data     [2];
  logic [63:0] mirror_write_mask     [2];
  logic [1:0]  spectra_write_enable  [2];
  logic [6:0]  spectra_write_address [2];
  logic [63:0] spectra_write_data    [2];
  logic [63:0] spectra_write_mask    [2];

  spectrum_store #(
    .LANES(LANES),
    .START(STORE_START)
  ) u_spectrum_store_upper (
    .clk                  (slot_clock[0]),
    .tick                 (slot_tick),
    .slot_cycle           (slot_cycle),
    .slot_index           (slot_index),
    .bin_re               (forward_re[0]),
    .bin_im               (forward_im[0]),
    .mirror_write_enable  (mirror_write_enable[0]),
    .mirror_write_address (mirror_write_address[0]),
    .mirror_write_data    (mirror_write_data[0]),
    .mirror_write_mask    (mirror_write_mask[0]),
    .spectra_write_enable (spectra_write_enable[0]),
    .spectra_write_address(spectra_write_address[0]),
    .spectra_write_data   (spectra_write_data[0]),
    .spectra_write_mask   (spectra_write_mask[0])
  );

  spectrum_store #(
    .LANES(LANES),
    .START(STORE_START + TICKS - 1)
  ) u_spectrum_store_lower (
    .clk                  (slot_clock[1]),
    .tick                 (slot_tick),
    .slot_cycle           (slot_cycle),
    .slot_index           (slot_index),
    .bin_re               (forward_re[1]),
    .bin_im               (forward_im[1]),
    .mirror_write_enable  (mirror_write_enable[1]),
    .mirror_write_address (mirror_write_address[1]),
    .mirror_write_data    (mirror_write_data[1]),
    .mirror_write_mask    (mirror_write_mask[1]),
    .spectra_write_enable (spectra_write_enable[1]),
    .spectra_write_address(spectra_write_address[1]),
    .spectra_write_data   (spectra_write_data[1]),
    .spectra_write_mask   (spectra_write_mask[1])
  );

  // ==========================================================================
  // Output stages and error delays
  // ==========================================================================

  logic signed [15:0] inverse_re [2];
  logic signed [15:0] inverse_im [2];
  logic signed [15:0] centre_re [2];
  logic signed [15:0] centre_im [2];
  logic signed [16:0] between_re [2];
  logic signed [16:0] between_im [2];
  logic               error_strobe [2];
  logic signed [9:0]  error_re [2];
  logic signed [9:0]  error_im [2];
  logic signed [15:0] grid_re [2];
  logic signed [15:0] grid_im [2];

  // One interpolator serves both sidebands in alternate cycles at one lane
  if (LANES == 2) begin : g_interpolators
    for (genvar s = 0; s < 2; s++) begin : g_sideband
      half_sample_interpolator #(
        .CHANNELS(1)
      ) u_interpolator (
        .clk       (slot_clock[s]),
        .sample_re (inverse_re[s]),
        .sample_im (inverse_im[s]),
        .centre_re (centre_re[s]),
        .centre_im (centre_im[s]),
        .between_re(between_re[s]),
        .between_im(between_im[s])
      );
    end
  end else begin : g_interpolator
    half_sample_interpolator #(
      .CHANNELS(2)
    ) u_interpolator (
      .clk       (slot_clock[0]),
      .sample_re (inverse_re[0]),
      .sample_im (inverse_im[0]),
      .centre_re (centre_re[0]),
      .centre_im (centre_im[0]),
      .between_re(between_re[0]),
      .between_im(between_im[0])
    );

    assign centre_re[1] = centre_re[0];
    assign centre_im[1] = centre_im[0];
    assign between_re[1] = between_re[0];
    assign between_im[1] = between_im[0];
  end

  output_stage #(
    .LANES(LANES),
    .START(SYMBOL_TICK)
  ) u_output_stage_upper (
    .clk         (slot_clock[0]),
    .port_clk    (clk_dsp),
    .reset       (dsp_reset),
    .tick        (slot_tick),
    .slot_cycle  (slot_cycle),
    .block_valid (output_valid[0]),
    .centre_re   (centre_re[0]),
    .centre_im   (centre_im[0]),
    .between_re  (between_re[0]),
    .between_im  (between_im[0]),
    .dm_valid    (dm_upper_valid),
    .dm_i        (dm_upper_i),
    .dm_q        (dm_upper_q),
    .error_strobe(error_strobe[0]),
    .error_re    (error_re[0]),
    .error_im    (error_im[0])
  );

  output_stage #(
    .LANES(LANES),
    .START(SYMBOL_TICK + TICKS - 1)
  ) u_output_stage_lower (
    .clk         (slot_clock[1]),
    .port_clk    (clk_dsp),
    .reset       (dsp_reset),
    .tick        (slot_tick),
    .slot_cycle  (slot_cycle),
    .block_valid (output_valid[1]),
    .centre_re   (centre_re[1]),
    .centre_im   (centre_im[1]),
    .between_re  (between_re[1]),
    .between_im  (between_im[1]),
    .dm_valid    (dm_lower_valid),
    .dm_i        (dm_lower_i),
    .dm_q        (dm_lower_q),
    .error_strobe(error_strobe[1]),
    .error_re    (error_re[1]),
    .error_im    (error_im[1])
  );

  // Each error line shifts only at its sideband's error strobes. The gate
  // passes a clk_dsp edge where the slot clock has one and the strobe is up.

  logic line_clock [2];

  clock_gate u_clock_gate_line_upper (
    .clk        (clk_dsp),
    .enable     (dsp_reset || (slot_enable && error_strobe[0])),
    .test_enable(scan_en),
    .gated_clk  (line_clock[0])
  );

  clock_gate u_clock_gate_line_lower (
    .clk        (clk_dsp),
    .enable     (dsp_reset || (slot_enable && error_strobe[1])),
    .test_enable(scan_en),
    .gated_clk  (line_clock[1])
  );

  error_delay #(
    .LANES      (LANES),
    .ERROR_START(STROBE_START),
    .GRID_START (ERROR_START)
  ) u_error_delay_upper (
    .clk         (slot_clock[0]),
    .line_clk    (line_clock[0]),
    .slot_cycle  (slot_cycle),
    .error_strobe(error_strobe[0]),
    .error_re    (error_re[0]),
    .error_im    (error_im[0]),
    .grid_re     (grid_re[0]),
    .grid_im     (grid_im[0])
  );

  error_delay #(
    .LANES      (LANES),
    .ERROR_START(STROBE_START + TICKS - 1),
    .GRID_START (ERROR_START + TICKS - 1)
  ) u_error_delay_lower (
    .clk         (slot_clock[1]),
    .line_clk    (line_clock[1]),
    .slot_cycle  (slot_cycle),
    .error_strobe(error_strobe[1]),
    .error_re    (error_re[1]),
    .error_im    (error_im[1]),
    .grid_re     (grid_re[1]),
    .grid_im     (grid_im[1])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [63:0] new_coefficients [2];

  // Halves of a mirror-layout word
  function automatic logic [31:0] word_half(input logic [63:0] word, input logic high);
    word_half = high ? word[63:32] : word[31:0];
  endfunction

  if (LANES == 2) begin : g_lanes

    logic forward_clock [2];
    logic inverse_clock [2];
    logic error_clock [2];
    logic update_clock [2];

    for (genvar s = 0; s < 2; s++) begin : g_gate
      clock_gate u_clock_gate_forward (
        .clk        (clk_dsp),
        .enable     (forward_enable[s]),
        .test_enable(scan_en),
        .gated_clk  (forward_clock[s])
      );

      clock_gate u_clock_gate_inverse (
        .clk        (clk_dsp),
        .enable     (inverse_enable[s]),
        .test_enable(scan_en),
        .gated_clk  (inverse_clock[s])
      );

      clock_gate u_clock_gate_error (
        .clk        (clk_dsp),
        .enable     (error_enable[s]),
        .test_enable(scan_en),
        .gated_clk  (error_clock[s])
      );

      clock_gate u_clock_gate_update (
        .clk        (clk_dsp),
        .enable     (update_enable[s]),
        .test_enable(scan_en),
        .gated_clk  (update_clock[s])
      );
    end

    // ------------------------------------------------------------------------
    // Combiner inputs
    // ------------------------------------------------------------------------

    // The late mirror halves come from the other transform's output, held
    // for up to three ticks.
    logic [31:0] combine_own [2];
    logic [31:0] combine_mirror [2];
    logic [31:0] combine_other [2];
    logic [21:0] combine_dispersion [2];
    logic signed [15:0] y_re [2];
    logic signed [15:0] y_im [2];

    for (genvar s = 0; s < 2; s++) begin : g_feed
      logic [31:0] held [3];
      logic [31:0] bypass [4];

      // held[0] and held[2] hold the complement, so each place loads
      // straight from the inverted output of the place before
      always_ff @(posedge slot_clock[s]) begin
        held[0] <= ~{forward_im[1-s], forward_re[1-s]};
        held[1] <= ~held[0];
        held[2] <= ~held[1];
      end

      assign bypass[0] = {forward_im[1-s], forward_re[1-s]};
      assign bypass[1] = ~held[0];
      assign bypass[2] = held[1];
      assign bypass[3] = ~held[2];

      assign combine_own[s] = word_half(mirror_read_data[s], combine_own_high);
      assign combine_other[s] = word_half(mirror_read_data[1-s], combine_own_high);
      assign combine_mirror[s] = combine_bypass ? bypass[combine_bypass_delay] : word_half(mirror_read_data[1-s], combine_mirror_high);
      assign combine_dispersion[s] = combine_own_high ? dispersion_read_data[s][43:22] : dispersion_read_data[s][21:0];
    end

    // ------------------------------------------------------------------------
    // Upper lane
    // ------------------------------------------------------------------------

    fft64 #(
      .INVERSE (0),
      .CHANNELS(1)
    ) u_forward_fft_upper (
      .clk      (forward_clock[0]),
      .reset    (dsp_reset),
      .in_first (forward_first),
      .in_re    (input_re[0]),
      .in_im    (input_im[0]),
      .out_first(),
      .out_re   (forward_re[0]),
      .out_im   (forward_im[0])
    );

    combiner u_combiner_upper (
      .clk             (slot_clock[0]),
      .own_re          (combine_own[0][15:0]),
      .own_im          (combine_own[0][31:16]),
      .mirror_re       (combine_mirror[0][15:0]),
      .mirror_im       (combine_mirror[0][31:16]),
      .other_re        (combine_other[0][15:0]),
      .other_im        (combine_other[0][31:16]),
      .dispersion_re   (combine_dispersion[0][10:0]),
      .dispersion_im   (combine_dispersion[0][21:11]),
      .dispersion_shift(dispersion_read_data[0][45:44]),
      .c1_re           (coefficient_a_read_data[0][15:0]),
      .c1_im           (coefficient_a_read_data[0][31:16]),
      .c2_re           (coefficient_a_read_data[0][47:32]),
      .c2_im           (coefficient_a_read_data[0][63:48]),
      .other_valid     (other_valid[0]),
      .y_re            (y_re[0]),
      .y_im            (y_im[0])
    );

    fft64 #(
      .INVERSE (1),
      .CHANNELS(1)
    ) u_inverse_fft_upper (
      .clk      (inverse_clock[0]),
      .reset    (dsp_reset),
      .in_first (inverse_first),
      .in_re    (y_re[0]),
      .in_im    (y_im[0]),
      .out_first(),
      .out_re   (inverse_re[0]),
      .out_im   (inverse_im[0])
    );

    logic signed [15:0] error_bin_re [2];
    logic signed [15:0] error_bin_im [2];

    fft64 #(
      .INVERSE (0),
      .CHANNELS(1)
    ) u_error_fft_upper (
      .clk      (error_clock[0]),
      .reset    (dsp_reset),
      .in_first (error_first),
      .in_re    (grid_re[0]),
      .in_im    (grid_im[0]),
      .out_first(),
      .out_re   (error_bin_re[0]),
      .out_im   (error_bin_im[0])
    );

    // The update of a sideband reads the spectra of the other one
    logic [63:0] update_spectrum [2];
    logic [31:0] update_mirror [2];
    logic [31:0] update_other [2];

    for (genvar s = 0; s < 2; s++) begin : g_update_feed
      assign update_spectrum[s] = spectra_macro ? spectra_read_data[1-s][1] : spectra_read_data[1-s][0];
      assign update_mirror[s] = word_half(update_spectrum[s], update_mirror_high);
      assign update_other[s] = word_half(update_spectrum[s], update_own_high);
    end

    update_engine u_update_engine_upper (
      .clk      (update_clock[0]),
      .error_re (error_bin_re[0]),
      .error_im (error_bin_im[0]),
      .mirror_re(update_mirror[0][15:0]),
      .mirror_im(update_mirror[0][31:16]),
      .other_re (update_other[0][15:0]),
      .other_im (update_other[0][31:16]),
      .c1_re    (coefficient_b_read_data[0][15:0]),
      .c1_im    (coefficient_b_read_data[0][31:16]),
      .c2_re    (coefficient_b_read_data[0][47:32]),
      .c2_im    (coefficient_b_read_data[0][63:48]),
      .step     (update_step[0]),
      .new_c1_re(new_coefficients[0][15:0]),
      .new_c1_im(new_coefficients[0][31:16]),
      .new_c2_re(new_coefficients[0][47:32]),
      .new_c2_im(new_coefficients[0][63:48])
    );

    // ------------------------------------------------------------------------
    // Lower lane
    // ------------------------------------------------------------------------

    fft64 #(
      .INVERSE (0),
      .CHANNELS(1)
    ) u_forward_fft_lower (
      .clk      (forward_clock[1]),
      .reset    (dsp_reset),
      .in_first (forward_first),
      .in_re    (input_re[1]),
      .in_im    (input_im[1]),
      .out_first(),
      .out_re   (forward_re[1]),
      .out_im   (forward_im[1])
    );

    combiner u_combiner_lower (
      .clk             (slot_clock[1]),
      .own_re          (combine_own[1][15:0]),
      .own_im          (combine_own[1][31:16]),
      .mirror_re       (combine_mirror[1][15:0]),
      .mirror_im       (combine_mirror[1][31:16]),
      .other_re        (combine_other[1][15:0]),
      .other_im        (combine_other[1][31:16]),
      .dispersion_re   (combine_dispersion[1][10:0]),
      .dispersion_im   (combine_dispersion[1][21:11]),
      .dispersion_shift(dispersion_read_data[1][45:44]),
      .c1_re           (coefficient_a_read_data[1][15:0]),
      .c1_im           (coefficient_a_read_data[1][31:16]),
      .c2_re           (coefficient_a_read_data[1][47:32]),
      .c2_im           (coefficient_a_read_data[1][63:48]),
      .other_valid     (other_valid[1]),
      .y_re            (y_re[1]),
      .y_im            (y_im[1])
    );

    fft64 #(
      .INVERSE (1),
      .CHANNELS(1)
    ) u_inverse_fft_lower (
      .clk      (inverse_clock[1]),
      .reset    (dsp_reset),
      .in_first (inverse_first),
      .in_re    (y_re[1]),
      .in_im    (y_im[1]),
      .out_first(),
      .out_re   (inverse_re[1]),
      .out_im   (inverse_im[1])
    );

    fft64 #(
      .INVERSE (0),
      .CHANNELS(1)
    ) u_error_fft_lower (
      .clk      (error_clock[1]),
      .reset    (dsp_reset),
      .in_first (error_first),
      .in_re    (grid_re[1]),
      .in_im    (grid_im[1]),
      .out_first(),
      .out_re   (error_bin_re[1]),
      .out_im   (error_bin_im[1])
    );

    update_engine u_update_engine_lower (
      .clk      (update_clock[1]),
      .error_re (error_bin_re[1]),
      .error_im (error_bin_im[1]),
      .mirror_re(update_mirror[1][15:0]),
      .mirror_im(update_mirror[1][31:16]),
      .other_re (update_other[1][15:0]),
      .other_im (update_other[1][31:16]),
      .c1_re    (coefficient_b_read_data[1][15:0]),
      .c1_im    (coefficient_b_read_data[1][31:16]),
      .c2_re    (coefficient_b_read_data[1][47:32]),
      .c2_im    (coefficient_b_read_data[1][63:48]),
      .step     (update_step[1]),
      .new_c1_re(new_coefficients[1][15:0]),
      .new_c1_im(new_coefficients[1][31:16]),
      .new_c2_re(new_coefficients[1][47:32]),
      .new_c2_im(new_coefficients[1][63:48])
    );

  end else begin : g_shared_lane

    // One lane serves the upper sideband in the even ticks of each unit and
    // the lower sideband in the odd ones.

    logic forward_clock;
    logic inverse_clock;
    logic error_clock;
    logic update_clock;

    clock_gate u_clock_gate_forward (
      .clk        (clk_dsp),
      .enable     (|forward_enable),
      .test_enable(scan_en),
      .gated_clk  (forward_clock)
    );

    clock_gate u_clock_gate_inverse (
      .clk        (clk_dsp),
      .enable     (|inverse_enable),
      .test_enable(scan_en),
      .gated_clk  (inverse_clock)
    );

    clock_gate u_clock_gate_error (
      .clk        (clk_dsp),
      .enable     (|error_enable),
      .test_enable(scan_en),
      .gated_clk  (error_clock)
    );

    clock_gate u_clock_gate_update (
      .clk        (clk_dsp),
      .enable     (|update_enable),
      .test_enable(scan_en),
      .gated_clk  (update_clock)
    );

    // Sideband of the value presented at this tick
    logic [CYCLE_BITS-1:0] forward_relative;
    logic [CYCLE_BITS-1:0] error_relative;
    logic                  forward_lower;
    logic                  error_lower;

    assign forward_relative = slot_cycle - CYCLE_BITS'(FORWARD_START % SLOT);
    assign error_relative = slot_cycle - CYCLE_BITS'(ERROR_START % SLOT);
    assign forward_lower = forward_relative[0];
    assign error_lower = error_relative[0];

    // ------------------------------------------------------------------------
    // Forward transform
    // ------------------------------------------------------------------------

    logic signed [15:0] forward_out_re;
    logic signed [15:0] forward_out_im;

    fft64 #(
      .INVERSE (0),
      .CHANNELS(2)
    ) u_forward_fft (
      .clk      (forward_clock),
      .reset    (dsp_reset),
      .in_first (forward_first),
      .in_re    (forward_lower ? input_re[1] : input_re[0]),
      .in_im    (forward_lower ? input_im[1] : input_im[0]),
      .out_first(),
      .out_re   (forward_out_re),
      .out_im   (forward_out_im)
    );

    assign forward_re[0] = forward_out_re;
    assign forward_im[0] = forward_out_im;
    assign forward_re[1] = forward_out_re;
    assign forward_im[1] = forward_out_im;

    // ------------------------------------------------------------------------
    // Combiner
    // ------------------------------------------------------------------------

    logic        own;
    logic [63:0] own_word;
    logic [63:0] other_word;
    logic [31:0] combine_own;
    logic [31:0] combine_mirror;
    logic [31:0] combine_other;
    logic [45:0] dispersion_word;
    logic [21:0] combine_dispersion;
    logic [63:0] coefficient_word;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;

    assign own = combine_sideband;
    assign own_word = own ? mirror_read_data[1] : mirror_read_data[0];
    assign other_word = own ? mirror_read_data[0] : mirror_read_data[1];
    assign combine_own = word_half(own_word, combine_own_high);
    assign combine_other = word_half(other_word, combine_own_high);
    assign combine_mirror = word_half(other_word, combine_mirror_high);
    assign dispersion_word = own ? dispersion_read_data[1] : dispersion_read_data[0];
    assign combine_dispersion = combine_own_high ? dispersion_word[43:22] : dispersion_word[21:0];
    assign coefficient_word = own ? coefficient_a_read_data[1] : coefficient_a_read_data[0];

    combiner u_combiner (
      .clk             (slot_clock[0]),
      .own_re          (combine_own[15:0]),
      .own_im          (combine_own[31:16]),
      .mirror_re       (combine_mirror[15:0]),
      .mirror_im       (combine_mirror[31:16]),
      .other_re        (combine_other[15:0]),
      .other_im        (combine_other[31:16]),
      .dispersion_re   (combine_dispersion[10:0]),
      .dispersion_im   (combine_dispersion[21:11]),
      .dispersion_shift(dispersion_word[45:44]),
      .c1_re           (coefficient_word[15:0]),
      .c1_im           (coefficient_word[31:16]),
      .c2_re           (coefficient_word[47:32]),
      .c2_im           (coefficient_word[63:48]),
      .other_valid     (other_valid[own]),
      .y_re            (y_re),
      .y_im            (y_im)
    );

    // ------------------------------------------------------------------------
    // Inverse transform
    // ------------------------------------------------------------------------

    logic signed [15:0] inverse_out_re;
    logic signed [15:0] inverse_out_im;

    fft64 #(
      .INVERSE (1),
      .CHANNELS(2)
    ) u_inverse_fft (
      .clk      (inverse_clock),
      .reset    (dsp_reset),
      .in_first (inverse_first),
      .in_re    (y_re),
      .in_im    (y_im),
      .out_first(),
      .out_re   (inverse_out_re),
      .out_im   (inverse_out_im)
    );

    assign inverse_re[0] = inverse_out_re;
    assign inverse_im[0] = inverse_out_im;
    assign inverse_re[1] = inverse_out_re;
    assign inverse_im[1] = inverse_out_im;

    // ------------------------------------------------------------------------
    // Error transform and update engine
    // ------------------------------------------------------------------------

    logic signed [15:0] error_bin_re;
    logic signed [15:0] error_bin_im;

    fft64 #(
      .INVERSE (0),
      .CHANNELS(2)
    ) u_error_fft (
      .clk      (error_clock),
      .reset    (dsp_reset),
      .in_first (error_first),
      .in_re    (error_lower ? grid_re[1] : grid_re[0]),
      .in_im    (error_lower ? grid_im[1] : grid_im[0]),
      .out_first(),
      .out_re   (error_bin_re),
      .out_im   (error_bin_im)
    );

    logic        target;
    logic [63:0] update_spectrum;
    logic [31:0] update_mirror;
    logic [31:0] update_other;
    logic [63:0] update_coefficients;
    logic [63:0] new_word;

    // The update of a sideband reads the spectra of the other one
    assign target = update_sideband;
    assign update_spectrum = spectra_read_data[!target][spectra_macro];
    assign update_mirror = word_half(update_spectrum, update_mirror_high);
    assign update_other = word_half(update_spectrum, update_own_high);
    assign update_coefficients = target ? coefficient_b_read_data[1] : coefficient_b_read_data[0];

    update_engine u_update_engine (
      .clk      (update_clock),
      .error_re (error_bin_re),
      .error_im (error_bin_im),
      .mirror_re(update_mirror[15:0]),
      .mirror_im(update_mirror[31:16]),
      .other_re (update_other[15:0]),
      .other_im (update_other[31:16]),
      .c1_re    (update_coefficients[15:0]),
      .c1_im    (update_coefficients[31:16]),
      .c2_re    (update_coefficients[47:32]),
      .c2_im    (update_coefficients[63:48]),
      .step     (update_step[target]),
      .new_c1_re(new_word[15:0]),
      .new_c1_im(new_word[31:16]),
      .new_c2_re(new_word[47:32]),
      .new_c2_im(new_word[63:48])
    );

    assign new_coefficients[0] = new_word;
    assign new_coefficients[1] = new_word;

  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Table accesses and the datapath never meet on a port: dispersion only
  // while stopped, coefficients only while the update engine is idle.

  logic        dispersion_read  [2];
  logic [4:0]  dispersion_address [2];
  logic        coefficient_write [2];
  logic [5:0]  coefficient_write_address [2];
  logic [63:0] coefficient_write_data [2];
  logic [63:0] coefficient_write_mask [2];
  logic        coefficient_b_read [2];
  logic [5:0]  coefficient_b_read_address [2];

  for (genvar s = 0; s < 2; s++) begin : g_table_port
    logic table_access;
    logic table_write;
    logic table_write_clash;
    logic table_write_held;

    assign table_access = dispersion_table_read[s] || dispersion_table_write[s];
    assign dispersion_read[s] = dispersion_read_enable[s] || dispersion_table_read[s];
    assign dispersion_address[s] = table_access ? table_entry[4:0] : dispersion_read_address;

    // An APB write waits a cycle when the combiner reads its entry of copy
    // A at the same edge, because the macro then returns unknown bits. The
    // combiner reads another entry, or none at one lane, in the next cycle.
    assign table_write_clash = coefficient_table_write[s] && combine_read_enable[s] && combine_read_address == table_entry;
    assign table_write = (coefficient_table_write[s] && !table_write_clash) || table_write_held;

    always_ff @(posedge clk_dsp) begin
      if (dsp_reset)
        table_write_held <= 1'b0;
      else
        table_write_held <= table_write_clash;
    end

    assign coefficient_write[s] = update_write_enable[s] || table_write;
    assign coefficient_write_address[s] = update_write_enable[s] ? update_write_address : table_entry;
    assign coefficient_write_data[s] = update_write_enable[s] ? new_coefficients[s] : table_write_data;
    assign coefficient_write_mask[s] = update_write_enable[s] ? {64{1'b1}} : table_write_mask;

    assign coefficient_b_read[s] = update_read_enable[s] || coefficient_table_read[s];
    assign coefficient_b_read_address[s] = coefficient_table_read[s] ? table_entry : update_read_address;
  end

  mem_sp_32x46 u_dispersion_memory_upper (
    .clk         (clk_dsp),
    .read_enable (dispersion_read[0]),
    .write_enable(dispersion_table_write[0]),
    .address     (dispersion_address[0]),
    .write_data  (table_write_data[45:0]),
    .read_data   (dispersion_read_data[0])
  );

  mem_sp_32x46 u_dispersion_memory_lower (
    .clk         (clk_dsp),
    .read_enable (dispersion_read[1]),
    .write_enable(dispersion_table_write[1]),
    .address     (dispersion_address[1]),
    .write_data  (table_write_data[45:0]),
    .read_data   (dispersion_read_data[1])
  );

  mem_1r1w_64x64 u_mirror_memory_upper (
    .clk          (clk_dsp),
    .read_enable  (mirror_read_enable),
    .read_address (mirror_read_address),
    .write_enable (mirror_write_enable[0]),
    .write_address(mirror_write_address[0]),
    .write_data   (mirror_write_data[0]),
    .write_mask   (mirror_write_mask[0]),
    .read_data    (mirror_read_data[0])
  );

  mem_1r1w_64x64 u_mirror_memory_lower (
    .clk          (clk_dsp),
    .read_enable  (mirror_read_enable),
    .read_address (mirror_read_address),
    .write_enable (mirror_write_enable[1]),
    .write_address(mirror_write_address[1]),
    .write_data   (mirror_write_data[1]),
    .write_mask   (mirror_write_mask[1]),
    .read_data    (mirror_read_data[1])
  );

  mem_1r1w_64x64 u_coefficient_a_memory_upper (
    .clk          (clk_dsp),
    .read_enable  (combine_read_enable[0]),
    .read_address (combine_read_address),
    .write_enable (coefficient_write[0]),
    .write_address(coefficient_write_address[0]),
    .write_data   (coefficient_write_data[0]),
    .write_mask   (coefficient_write_mask[0]),
    .read_data    (coefficient_a_read_data[0])
  );

  mem_1r1w_64x64 u_coefficient_a_memory_lower (
    .clk          (clk_dsp),
    .read_enable  (combine_read_enable[1]),
    .read_address (combine_read_address),
    .write_enable (coefficient_write[1]),
    .write_address(coefficient_write_address[1]),
    .write_data   (coefficient_write_data[1]),
    .write_mask   (coefficient_write_mask[1]),
    .read_data    (coefficient_a_read_data[1])
  );

  mem_1r1w_64x64 u_coefficient_b_memory_upper (
    .clk          (clk_dsp),
    .read_enable  (coefficient_b_read[0]),
    .read_address (coefficient_b_read_address[0]),
    .write_enable (coefficient_write[0]),
    .write_address(coefficient_write_address[0]),
    .write_data   (coefficient_write_data[0]),
    .write_mask   (coefficient_write_mask[0]),
    .read_data    (coefficient_b_read_data[0])
  );

  mem_1r1w_64x64 u_coefficient_b_memory_lower (
    .clk          (clk_dsp),
    .read_enable  (coefficient_b_read[1]),
    .read_address (coefficient_b_read_address[1]),
    .write_enable (coefficient_write[1]),
    .write_address(coefficient_write_address[1]),
    .write_data   (coefficient_write_data[1]),
    .write_mask   (coefficient_write_mask[1]),
    .read_data    (coefficient_b_read_data[1])
  );

  mem_1r1w_128x64 u_spectra_memory_upper_0 (
    .clk          (clk_dsp),
    .read_enable  (spectra_read_enable[0][0]),
    .read_address (spectra_read_address),
    .write_enable (spectra_write_enable[0][0]),
    .write_address(spectra_write_address[0]),
    .write_data   (spectra_write_data[0]),
    .write_mask   (spectra_write_mask[0]),
    .read_data    (spectra_read_data[0][0])
  );

  mem_1r1w_128x64 u_spectra_memory_upper_1 (
    .clk          (clk_dsp),
    .read_enable  (spectra_read_enable[0][1]),
    .read_address (spectra_read_address),
    .write_enable (spectra_write_enable[0][1]),
    .write_address(spectra_write_address[0]),
    .write_data   (spectra_write_data[0]),
    .write_mask   (spectra_write_mask[0]),
    .read_data    (spectra_read_data[0][1])
  );

  mem_1r1w_128x64 u_spectra_memory_lower_0 (
    .clk          (clk_dsp),
    .read_enable  (spectra_read_enable[1][0]),
    .read_address (spectra_read_address),
    .write_enable (spectra_write_enable[1][0]),
    .write_address(spectra_write_address[1]),
    .write_data   (spectra_write_data[1]),
    .write_mask   (spectra_write_mask[1]),
    .read_data    (spectra_read_data[1][0])
  );

  mem_1r1w_128x64 u_spectra_memory_lower_1 (
    .clk          (clk_dsp),
    .read_enable  (spectra_read_enable[1][1]),
    .read_address (spectra_read_address),
    .write_enable (spectra_write_enable[1][1]),
    .write_address(spectra_write_address[1]),
    .write_data   (spectra_write_data[1]),
    .write_mask   (spectra_write_mask[1]),
    .read_data    (spectra_read_data[1][1])
  );

endmodule
