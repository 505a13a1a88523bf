// ======================================================================
// tssb_slice_tb.sv    Self-checking testbench of the receiver slice
// ======================================================================

`timescale 1ns/1ps

// The one-lane build puts a wrapper in place of the slice.
`ifndef TSSB_SLICE_MODULE
`define TSSB_SLICE_MODULE tssb_slice
`endif

module tssb_slice_tb;
  import tssb_tb_pkg::*;

  // ====================================================================
  // Settings
  // ====================================================================

  localparam int MAX_ENTRIES = 65536;
  localparam int MAX_EVENTS  = 8192;
  localparam int MAX_SYMBOLS = 65536;
  localparam int REPORTED    = 30;

  localparam realtime MIN_RESET_NS = 40.0;

  string   test_name      = "workload";
  string   case_name      = "";
  real     dsp_period_ns  = 0.6667;
  real     apb_period_ns  = 10.0;
  real     apb_phase_ns   = 3.7;
  real     limit_us       = 400.0;
  int      prefix_blocks  = 7;

  int      errors         = 0;
  int      phase          = 0;

  // ====================================================================
  // Clocks, resets and ports
  // ====================================================================

  logic        clk_dsp   = 1'b0;
  logic        pclk      = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        presetn   = 1'b0;

  logic        fe_upper_valid;
  logic        fe_upper_ready;
  logic [7:0]  fe_upper_i;
  logic [7:0]  fe_upper_q;
  logic        fe_upper_start;
  logic        fe_lower_valid;
  logic        fe_lower_ready;
  logic [7:0]  fe_lower_i;
  logic [7:0]  fe_lower_q;
  logic        fe_lower_start;

  logic        dm_upper_valid;
  logic [9:0]  dm_upper_i;
  logic [9:0]  dm_upper_q;
  logic        dm_lower_valid;
  logic [9:0]  dm_lower_i;
  logic [9:0]  dm_lower_q;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = 8'h00;
  logic [7:0]  scan_out;

  // Checks start once the first reset has reached the port registers.
  logic        armed     = 1'b0;

  // The period is read again in every cycle, because one check slows
  // clk_dsp between slots.
  task automatic run_dsp_clock();
    realtime high;
    forever begin
      high = $rtoi(dsp_period_ns * 500.0 + 0.5) / 1000.0;
      #(dsp_period_ns - high);
      clk_dsp = 1'b1;
      #(high);
      clk_dsp = 1'b0;
    end
  endtask

  task automatic run_apb_clock();
    #(apb_phase_ns);
    forever begin
      pclk = 1'b1;
      #(apb_period_ns / 2.0);
      pclk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  endtask

  // ====================================================================
  // Design and testbench parts
  // ====================================================================

  `TSSB_SLICE_MODULE dut (
    .clk_dsp        (clk_dsp),
    .pclk           (pclk),
    .dsp_rst_n      (dsp_rst_n),
    .presetn        (presetn),
    .fe_upper_valid (fe_upper_valid),
    .fe_upper_ready (fe_upper_ready),
    .fe_upper_i     (fe_upper_i),
    .fe_upper_q     (fe_upper_q),
    .fe_upper_start (fe_upper_start),
    .fe_lower_valid (fe_lower_valid),
    .fe_lower_ready (fe_lower_ready),
    .fe_lower_i     (fe_lower_i),
    .fe_lower_q     (fe_lower_q),
    .fe_lower_start (fe_lower_start),
    .dm_upper_valid (dm_upper_valid),
    .dm_upper_i     (dm_upper_i),
    .dm_upper_q     (dm_upper_q),
    .dm_lower_valid (dm_lower_valid),
    .dm_lower_i     (dm_lower_i),
    .dm_lower_q     (dm_lower_q),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  field_source source (
    .clk         (clk_dsp),
    .upper_valid (fe_upper_valid),
    .upper_ready (fe_upper_ready),
    .upper_i     (fe_upper_i),
    .upper_q     (fe_upper_q),
    .upper_start (fe_upper_start),
    .lower_valid (fe_lower_valid),
    .lower_ready (fe_lower_ready),
    .lower_i     (fe_lower_i),
    .lower_q     (fe_lower_q),
    .lower_start (fe_lower_start)
  );

  // The upper outputs of a load window are checked apart
  bit upper_window = 1'b0;

  symbol_monitor #(.SIDE(UPPER)) upper_monitor (
    .clk   (clk_dsp),
    .armed (armed && !upper_window),
    .valid (dm_upper_valid),
    .i     (dm_upper_i),
    .q     (dm_upper_q)
  );

  symbol_monitor #(.SIDE(LOWER)) lower_monitor (
    .clk   (clk_dsp),
    .armed (armed),
    .valid (dm_lower_valid),
    .i     (dm_lower_i),
    .q     (dm_lower_q)
  );

  // ====================================================================
  // Reporting
  // ====================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORTED)
      $display("ERROR %s at %0t", message, $time);
    else if (errors == REPORTED + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  // ====================================================================
  // Register shadows
  // ====================================================================

  logic [31:0] control_shadow   = CONTROL_RESET;
  logic [31:0] step_shadow      = STEP_RESET;
  int          control_age      = 0;
  bit          control_changing = 1'b0;

  function automatic void set_control(logic [31:0] value);
    control_shadow = value & CONTROL_MASK;
    control_age    = 0;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [31:0] mask;
    mask = strobe_mask(strobes);
    if ({address[11:2], 2'b00} == CONTROL_ADDRESS)
      set_control((control_shadow & ~mask) | (data & mask));
    else if ({address[11:2], 2'b00} == STEP_ADDRESS)
      step_shadow = ((step_shadow & ~mask) | (data & mask)) & STEP_MASK;
  endfunction

  function automatic void note_dsp_reset();
    set_control(CONTROL_RESET);
    step_shadow = STEP_RESET;
  endfunction

  // ====================================================================
  // Port rules
  // ====================================================================

  int dsp_reset_cycles = 0;

  always @(negedge clk_dsp) begin
    dsp_reset_cycles = dsp_rst_n ? 0 : dsp_reset_cycles + 1;
    control_age++;
    if (armed)
      check_ports();
  end

  // A resynchronization holds one ready low for up to 32 beats of the
  // other and then lets it skip up to 31 beats alone, so the readies
  // differ in at most 63 cycles, and a few more at the hold itself, before
  // both are high again.
  int max_ready_split = 80;
  int ready_split     = 0;

  // The reset reaches the port registers through a two-flop synchronizer,
  // so the rules on reset apply from the fifth cycle on.
  function automatic void check_ports();
    assert (!$isunknown({fe_upper_ready, fe_lower_ready, dm_upper_valid, dm_lower_valid}))
    else fail("unknown fe ready or dm valid");

    if (dsp_reset_cycles >= 5) begin
      assert (!fe_upper_ready && !fe_lower_ready)
      else fail($sformatf("fe ready high %0d cycles into a clk_dsp reset", dsp_reset_cycles));
      assert (!dm_upper_valid && !dm_lower_valid)
      else fail($sformatf("dm valid high %0d cycles into a clk_dsp reset", dsp_reset_cycles));
    end

    if (dsp_rst_n && !control_changing && control_age >= 8) begin
      assert (control_shadow[ENABLE_UPPER_BIT] || !fe_upper_ready)
      else fail("fe_upper_ready high while the upper sideband is disabled");
      assert (control_shadow[ENABLE_LOWER_BIT] || !fe_lower_ready)
      else fail("fe_lower_ready high while the lower sideband is disabled");
      if (!source.independent) begin
        assert (!control_shadow[ENABLE_UPPER_BIT] || !control_shadow[ENABLE_LOWER_BIT] || fe_upper_ready == fe_lower_ready)
        else fail("fe_upper_ready and fe_lower_ready differ with both sidebands enabled");
      end
      if (fe_upper_ready && fe_lower_ready)
        ready_split = 0;
      else if (control_shadow[ENABLE_UPPER_BIT] && control_shadow[ENABLE_LOWER_BIT] && fe_upper_ready != fe_lower_ready)
        ready_split++;
      assert (ready_split <= max_ready_split)
      else fail($sformatf("fe readies differ in more than %0d cycles without a beat pair", max_ready_split));
    end
  endfunction

  // PRDATA holds the value of the last completing cycle, zero from a pclk
  // reset on. The slave sees presetn through a synchronizer, so the value
  // is only taken as zero once presetn has been low.
  logic [31:0] prdata_held = 32'h0;

  always @(negedge pclk) begin
    if (!presetn) begin
      prdata_held = 32'h0;
    end else if (armed && apb_pready) begin
      prdata_held = apb_prdata;
    end else if (armed) begin
      assert (apb_prdata === prdata_held)
      else fail($sformatf("PRDATA 0x%08x outside a completing cycle, expected 0x%08x held", apb_prdata,
                          prdata_held));
    end

    if (armed && presetn && apb_psel && apb_penable && apb_pready) begin
      assert (!$isunknown({apb_pslverr, apb_prdata}))
      else fail("unknown PSLVERR or PRDATA at the end of a transfer");
      assert (!apb_pslverr || apb_pwrite || apb_prdata == 32'h0)
      else fail($sformatf("read of 0x%03x ends with PSLVERR and PRDATA 0x%08x", apb_paddr, apb_prdata));
      assert (!apb_pwrite || apb_prdata == 32'h0)
      else fail($sformatf("write of 0x%03x ends with PRDATA 0x%08x", apb_paddr, apb_prdata));
    end
  end

  // ====================================================================
  // APB accesses
  // ====================================================================

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output bit error, output logic [31:0] read_data,
                        input bit at_once = 1'b0);
    bit done;

    // CONTROL changes in clk_dsp before the write completes
    control_changing = write && {address[11:2], 2'b00} == CONTROL_ADDRESS;
    apb.transfer(write, address, data, strobes, at_once, done, error, read_data);
    control_changing = 1'b0;
    if (!done)
      fail($sformatf("APB %s of 0x%03x did not complete", choose(write, "write", "read"), address));
    if (done && write && !error)
      note_write(address, data, strobes);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobes, input bit expected_error, input string what,
                                input bit at_once = 1'b0);
    bit          error;
    logic [31:0] unused;
    access(1'b1, address, data, strobes, error, unused, at_once);
    if (error != expected_error)
      fail($sformatf("%s: write of 0x%08x to 0x%03x with strobes %b ended with PSLVERR %0d, expected %0d",
                     what, data, address, strobes, error, expected_error));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, output bit error,
                               input bit at_once = 1'b0);
    access(1'b0, address, '0, 4'b0000, error, data, at_once);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input bit expected_error, input string what, input bit at_once = 1'b0);
    bit          error;
    logic [31:0] data;
    read_register(address, data, error, at_once);
    if (error != expected_error || data !== expected)
      fail($sformatf("%s: read of 0x%03x gave 0x%08x with PSLVERR %0d, expected 0x%08x with PSLVERR %0d",
                     what, address, data, error, expected, expected_error));
  endtask

  // Reads a register until it shows the value, for a bounded number of reads
  task automatic poll_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          error;
    for (int polls = 1; polls <= 64; polls++) begin
      read_register(address, data, error);
      if (!error && data === expected)
        return;
    end
    fail($sformatf("%s: 0x%03x still read 0x%08x with PSLVERR %0d after 64 reads, expected 0x%08x",
                   what, address, data, error, expected));
  endtask

  task automatic check_reset_values(input string what);
    check_register(CONTROL_ADDRESS, CONTROL_RESET, 1'b0, {what, ", CONTROL"});
    check_register(STEP_ADDRESS, STEP_RESET, 1'b0, {what, ", STEP"});
    check_register(STATUS_ADDRESS, STATUS_RESET, 1'b0, {what, ", STATUS"});
    check_register(BLOCK_COUNT_ADDRESS, 32'h0, 1'b0, {what, ", BLOCK_COUNT"});
    check_register(DROP_COUNT_ADDRESS, 32'h0, 1'b0, {what, ", DROP_COUNT"});
  endtask

  // An access that runs on while the caller acts on the resets
  bit          background_done  = 1'b1;
  bit          background_ended = 1'b0;
  bit          background_error = 1'b0;
  logic [31:0] background_data  = '0;
  realtime     background_start = 0;

  task automatic start_background(input bit write, input logic [11:0] address, input logic [31:0] data);
    background_done  = 1'b0;
    background_start = -1.0;
    fork
      begin
        bit          done;
        bit          error;
        logic [31:0] read_data;
        apb.transfer(write, address, data, 4'b1111, 1'b0, done, error, read_data);
        background_ended = done;
        background_error = error;
        background_data  = read_data;
        background_done  = 1'b1;
      end
    join_none
    wait (apb.phase_cycle == 0);
    background_start = $realtime;
  endtask

  task automatic wait_background(input realtime limit_ns, input string what);
    realtime started;
    started = $realtime;
    while (!background_done && $realtime - started < limit_ns)
      @(negedge pclk);
    if (!background_done)
      fail($sformatf("%s: the APB access did not end within %0.0f ns", what, limit_ns));
    while (!background_done)
      @(negedge pclk);
  endtask

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [31:0] counts              [5];
  logic [19:0] stream_upper_words  [MAX_ENTRIES];
  logic [19:0] stream_lower_words  [MAX_ENTRIES];
  logic [79:0] schedule_words      [MAX_EVENTS];
  logic [31:0] expected_upper_words[MAX_SYMBOLS];
  logic [31:0] expected_lower_words[MAX_SYMBOLS];
  logic [19:0] sent_upper_words    [MAX_SYMBOLS];
  logic [19:0] sent_lower_words    [MAX_SYMBOLS];
  logic [45:0] dispersion_upper    [32];
  logic [45:0] dispersion_lower    [32];
  logic [63:0] coefficient_upper   [64];
  logic [63:0] coefficient_lower   [64];
  logic [63:0] final_upper         [64];
  logic [63:0] final_lower         [64];

  int entry_count  = 0;
  int event_count  = 0;
  int symbol_count[2] = '{0, 0};
  bit sent_known      = 1'b0;

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    string files[12];
    bit    complete;

    folder   = {"tests/cases/", name, "/"};
    files    = '{"run.hex", "stream_upper.hex", "stream_lower.hex", "schedule.hex",
                 "dispersion_upper.hex", "dispersion_lower.hex", "coefficient_upper.hex",
                 "coefficient_lower.hex", "final_coefficient_upper.hex", "final_coefficient_lower.hex",
                 "expected_upper.hex", "expected_lower.hex"};
    complete = 1'b1;
    foreach (files[index]) begin
      if (!readable({folder, files[index]})) begin
        fail($sformatf("vector file %s%s is missing", folder, files[index]));
        complete = 1'b0;
      end
    end
    if (!complete)
      return 1'b0;

    $readmemh({folder, "run.hex"}, counts);
    entry_count     = counts[0];
    event_count     = counts[1];
    symbol_count[0] = counts[2];
    symbol_count[1] = counts[3];
    source.independent = counts[4][0];
    if (entry_count > MAX_ENTRIES || event_count > MAX_EVENTS || symbol_count[0] > MAX_SYMBOLS
        || symbol_count[1] > MAX_SYMBOLS || entry_count == 0 || event_count == 0) begin
      fail($sformatf("vector counts of %s out of range: %0d entries, %0d events, %0d and %0d symbols",
                     name, entry_count, event_count, symbol_count[0], symbol_count[1]));
      return 1'b0;
    end

    $readmemh({folder, "stream_upper.hex"}, stream_upper_words, 0, entry_count - 1);
    $readmemh({folder, "stream_lower.hex"}, stream_lower_words, 0, entry_count - 1);
    $readmemh({folder, "schedule.hex"}, schedule_words, 0, event_count - 1);
    if (symbol_count[0] > 0)
      $readmemh({folder, "expected_upper.hex"}, expected_upper_words, 0, symbol_count[0] - 1);
    if (symbol_count[1] > 0)
      $readmemh({folder, "expected_lower.hex"}, expected_lower_words, 0, symbol_count[1] - 1);
    $readmemh({folder, "dispersion_upper.hex"}, dispersion_upper);
    $readmemh({folder, "dispersion_lower.hex"}, dispersion_lower);
    $readmemh({folder, "coefficient_upper.hex"}, coefficient_upper);
    $readmemh({folder, "coefficient_lower.hex"}, coefficient_lower);
    $readmemh({folder, "final_coefficient_upper.hex"}, final_upper);
    $readmemh({folder, "final_coefficient_lower.hex"}, final_lower);

    // Transmitted symbols, only in runs of a clean signal
    sent_known = readable({folder, "sent_upper.hex"}) && readable({folder, "sent_lower.hex"});
    if (sent_known && symbol_count[0] > 0)
      $readmemh({folder, "sent_upper.hex"}, sent_upper_words, 0, symbol_count[0] - 1);
    if (sent_known && symbol_count[1] > 0)
      $readmemh({folder, "sent_lower.hex"}, sent_lower_words, 0, symbol_count[1] - 1);
    $display("vectors %s: %0d entries, %0d events, %0d upper and %0d lower symbols", name,
             entry_count, event_count, symbol_count[0], symbol_count[1]);
    return 1'b1;
  endfunction

  function automatic beat_t stream_beat(logic [19:0] word);
    beat_t beat;
    beat.valid = word[17];
    beat.start = word[16];
    beat.q     = word[15:8];
    beat.i     = word[7:0];
    return beat;
  endfunction

  function automatic beat_pair_t stream_entry(int entry);
    beat_pair_t pair;
    pair.upper = stream_beat(stream_upper_words[entry]);
    pair.lower = stream_beat(stream_lower_words[entry]);
    return pair;
  endfunction

  function automatic int event_entry(int number);
    return int'(schedule_words[number][79:56]);
  endfunction

  // Index of the entry that starts block pair number blocks, or the entry count
  function automatic int block_entry(int blocks);
    int found;
    found = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      if (stream_upper_words[entry][17:16] == 2'b11 && stream_lower_words[entry][17:16] == 2'b11) begin
        if (found == blocks)
          return entry;
        found++;
      end
    end
    return entry_count;
  endfunction

  // Expected symbols of the given phase whose block number is below below_block
  function automatic void expect_symbols(int only_phase, int below_block);
    logic [31:0] word;
    int          count;
    int          block;
    int          beat;
    int          last_block;
    int          last_phase;

    for (int side = 0; side < 2; side++) begin
      last_block = -1;
      last_phase = -1;
      beat       = 0;
      count      = symbol_count[side];
      for (int index = 0; index < count; index++) begin
        word  = side == UPPER ? expected_upper_words[index] : expected_lower_words[index];
        block = int'(word[27:20]);
        beat  = (block == last_block && int'(word[31:28]) == last_phase) ? beat + 1 : 0;
        last_block = block;
        last_phase = int'(word[31:28]);
        if (only_phase >= 0 && (last_phase != only_phase || block >= below_block))
          continue;
        if (side == UPPER)
          upper_monitor.expect_symbol(last_phase, block, beat, word[9:0], word[19:10]);
        else
          lower_monitor.expect_symbol(last_phase, block, beat, word[9:0], word[19:10]);
        if (sent_known && side == UPPER)
          upper_monitor.expect_decision(sent_upper_words[index][9:0], sent_upper_words[index][19:10]);
        if (sent_known && side == LOWER)
          lower_monitor.expect_decision(sent_lower_words[index][9:0], sent_lower_words[index][19:10]);
      end
    end
  endfunction

  // ====================================================================
  // Table transfers
  // ====================================================================

  task automatic load_tables(input bit coefficients_only);
    logic [45:0] dispersion;
    logic [63:0] coefficient;

    if (!coefficients_only) begin
      for (int side = 0; side < 2; side++) begin
        for (int entry = 0; entry < 32; entry++) begin
          dispersion = side == UPPER ? dispersion_upper[entry] : dispersion_lower[entry];
          write_register(dispersion_address(side, entry, 0), dispersion[31:0], 4'b1111, 1'b0, "dispersion load");
          write_register(dispersion_address(side, entry, 1), {18'h0, dispersion[45:32]}, 4'b1111, 1'b0, "dispersion load");
        end
      end
    end
    for (int side = 0; side < 2; side++) begin
      for (int bin = 0; bin < 64; bin++) begin
        coefficient = side == UPPER ? coefficient_upper[bin] : coefficient_lower[bin];
        write_register(coefficient_address(side, bin, 0), coefficient[31:0], 4'b1111, 1'b0, "coefficient load");
        write_register(coefficient_address(side, bin, 1), coefficient[63:32], 4'b1111, 1'b0, "coefficient load");
      end
    end
  endtask

  task automatic check_tables();
    logic [63:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    bit          low_error;
    bit          high_error;
    int          wrong;

    wrong = 0;
    for (int side = 0; side < 2; side++) begin
      for (int bin = 0; bin < 64; bin++) begin
        expected = side == UPPER ? final_upper[bin] : final_lower[bin];
        read_register(coefficient_address(side, bin, 0), low, low_error);
        read_register(coefficient_address(side, bin, 1), high, high_error);
        if (low_error || high_error || {high, low} !== expected) begin
          wrong++;
          fail($sformatf("coefficient %s bin %0d: read 0x%016x with PSLVERR %0d%0d, expected 0x%016x",
                         side_name(side), bin, {high, low}, low_error, high_error, expected));
        end
      end
    end
    $display("coefficient tables: %0d of 128 entries differ from the model", wrong);
  endtask

  // ====================================================================
  // Stream control
  // ====================================================================

  realtime first_pause = 0;

  // Every block pair framed so far has finished its slot. The framer needs
  // a few cycles to hand a finished block to the buffers, hence the wait
  // before the first STATUS read.
  task automatic wait_between_slots();
    logic [31:0] status;
    bit          error;
    int          polls;

    if (first_pause == 0 && source.beats[UPPER] + source.beats[LOWER] > 0)
      first_pause = $realtime;
    source.wait_idle();
    repeat (16)
      @(negedge clk_dsp);
    polls = 0;
    forever begin
      read_register(STATUS_ADDRESS, status, error);
      if (!error && !status[RUNNING_BIT] && (!control_shadow[RUN_BIT] || status[7:4] == 4'd0))
        break;
      polls++;
      if (polls == 500) begin
        fail($sformatf("slots still running after %0d STATUS reads (STATUS 0x%08x)", polls, status));
        break;
      end
    end
  endtask

  // Zero samples give zero bins, products and symbols whatever the tables
  // hold, so these blocks need no vectors.
  int zero_blocks = 0;

  function automatic void push_zero_blocks(int count);
    beat_pair_t pair;
    for (int block = 0; block < count; block++) begin
      for (int beat = 0; beat < 64; beat++) begin
        pair       = '0;
        pair.upper = '{valid: 1'b1, start: beat == 0, i: 8'h00, q: 8'h00};
        pair.lower = pair.upper;
        source.push(pair);
      end
    end
  endfunction

  // Both outputs of the next count zero blocks to leave
  function automatic void expect_zero_symbols(int count);
    for (int block = 0; block < count; block++) begin
      for (int beat = 0; beat < 32; beat++) begin
        upper_monitor.expect_symbol(phase, zero_blocks, beat, 10'h000, 10'h000);
        lower_monitor.expect_symbol(phase, zero_blocks, beat, 10'h000, 10'h000);
      end
      zero_blocks++;
    end
  endfunction

  // Beat pairs that all carry both start flags
  function automatic void push_start_pairs(int count);
    beat_pair_t pair;
    for (int index = 0; index < count; index++) begin
      pair       = '0;
      pair.upper = '{valid: 1'b1, start: 1'b1, i: 8'(index), q: 8'(index >> 8)};
      pair.lower = pair.upper;
      source.push(pair);
    end
  endfunction

  // The first output beat of the slot that takes the last block offered
  task automatic wait_first_output(input string what);
    int cycles;
    source.wait_idle();
    cycles = 0;
    while (!dm_upper_valid && cycles < 1000) begin
      @(negedge clk_dsp);
      cycles++;
    end
    if (!dm_upper_valid)
      fail($sformatf("%s: no output beat within %0d cycles of the last input beat", what, cycles));
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  int resets_applied = 0;

  // The background read of CONTROL is caught by the reset in its access
  // phase, at a cycle and offset that change from one reset to the next.
  task automatic reset_dsp_in_access(input realtime length);
    logic [31:0] earlier;
    realtime     asserted;

    earlier = control_shadow;
    start_background(1'b0, CONTROL_ADDRESS, '0);
    #(apb_period_ns * (1 + resets_applied % 3) + 0.7 * (resets_applied % 13));
    resets_applied++;
    dsp_rst_n = 1'b0;
    asserted  = $realtime;

    // the access must end while the reset is held
    wait_background(2000.0, "clk_dsp reset");
    refused_in_reset(3, "clk_dsp reset");
    if ($realtime - asserted < length)
      #(length - ($realtime - asserted));
    dsp_rst_n = 1'b1;
    after_dsp_reset();

    if (background_ended && !background_error && background_data !== earlier)
      fail($sformatf("read of CONTROL across a clk_dsp reset gave 0x%08x without PSLVERR, expected 0x%08x",
                     background_data, earlier));

    access_after_reset("clk_dsp reset", CONTROL_ADDRESS, CONTROL_RESET);
  endtask

  task automatic reset_apb_in_access(input realtime length);
    logic [31:0] earlier;

    earlier = control_shadow;
    start_background(1'b0, CONTROL_ADDRESS, '0);
    #(apb_period_ns * (1 + resets_applied % 3) + 0.7 * (resets_applied % 13));
    resets_applied++;
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    wait_background(100.0, "pclk reset");
    if (background_ended && (background_error || background_data !== earlier))
      fail($sformatf("read of CONTROL across a pclk reset gave 0x%08x with PSLVERR %0d, expected 0x%08x",
                     background_data, background_error, earlier));

    access_after_reset("pclk reset", CONTROL_ADDRESS, earlier);
  endtask

  // Reads back to back while clk_dsp is held in reset. Each one starts
  // with the reset already seen, so it ends with PSLVERR without a request.
  task automatic refused_in_reset(input int count, input string what);
    bit          error;
    logic [31:0] data;
    for (int index = 0; index < count; index++) begin
      read_register(index % 2 ? STATUS_ADDRESS : CONTROL_ADDRESS, data, error, 1'b1);
      if (!error || data !== 32'h0)
        fail($sformatf("%s: read %0d of a burst in the reset gave 0x%08x with PSLVERR %0d",
                       what, index, data, error));
    end
  endtask

  function automatic void after_dsp_reset();
    int skipped[2];
    note_dsp_reset();
    phase++;
    skipped[UPPER] = upper_monitor.skip_to_phase(phase);
    skipped[LOWER] = lower_monitor.skip_to_phase(phase);
    if (skipped[UPPER] + skipped[LOWER] > 0)
      $display("clk_dsp reset at %0t: %0d upper and %0d lower expected symbols skipped", $time,
               skipped[UPPER], skipped[LOWER]);
  endfunction

  // A read that starts in the first pclk cycle after a reset ends, and
  // must complete normally.
  task automatic access_after_reset(input string what, input logic [11:0] address, input logic [31:0] expected);
    bit          done;
    bit          error;
    logic [31:0] data;
    apb.transfer(1'b0, address, '0, 4'b0000, !apb.busy, done, error, data);
    if (!done || error || data !== expected)
      fail($sformatf("%s: first read of 0x%03x gave 0x%08x with PSLVERR %0d (done %0d), expected 0x%08x",
                     what, address, data, error, done, expected));
  endtask

  // ====================================================================
  // Vector player
  // ====================================================================

  task automatic run_event(input int number, input bit skip_load);
    logic [79:0] word;
    logic [31:0] data;
    logic [11:0] address;
    logic [3:0]  strobes;
    bit          expected_error;
    int          operation;

    word           = schedule_words[number];
    data           = word[31:0];
    address        = word[43:32];
    strobes        = word[47:44];
    expected_error = word[48];
    operation      = int'(word[55:52]);

    case (operation)
      1: begin
        wait_between_slots();
        write_register(address, data, strobes, expected_error, $sformatf("event %0d", number));
      end
      2: begin
        wait_between_slots();
        check_register(address, data, expected_error, $sformatf("event %0d", number));
      end
      3: begin
        source.wait_idle();
        reset_dsp_in_access(MIN_RESET_NS + 10.0);
      end
      4: reset_apb_in_access(MIN_RESET_NS + 10.0);
      5: begin
        if (!skip_load) begin
          wait_between_slots();
          load_tables(1'b0);
        end
      end
      6: begin
        wait_between_slots();
        check_tables();
      end
      7: poll_register(address, data, $sformatf("event %0d", number));
      8: begin
        wait_between_slots();
        load_done = 1'b0;
        fork
          stream_load();
        join_none
      end
      9: wait (load_done);
      default: fail($sformatf("event %0d has the unknown operation %0d", number, operation));
    endcase
  endtask

  // Plays the entries before stop_entry and the events placed before them.
  // A pclk reset keeps the stream going, so the entries up to the next
  // event are queued ahead of it.
  task automatic play(input int stop_entry, input bit skip_load);
    int next_event;
    int queued;
    int limit;

    next_event = 0;
    queued     = 0;
    for (int entry = 0; entry <= stop_entry; entry++) begin
      while (next_event < event_count && event_entry(next_event) == entry
             && (entry < stop_entry || stop_entry == entry_count)) begin
        source.wait_idle();
        if (int'(schedule_words[next_event][55:52]) == 4) begin
          limit = next_event + 1 < event_count ? event_entry(next_event + 1) : entry_count;
          limit = limit < stop_entry ? limit : stop_entry;
          for (; queued < limit; queued++)
            source.push(stream_entry(queued));
        end
        run_event(next_event, skip_load);
        next_event++;
      end
      if (entry < stop_entry && queued <= entry) begin
        if (source.independent && stream_upper_words[entry][17] == 1'b0
            && stream_lower_words[entry][17] == 1'b0) begin
          source.wait_idle();
          @(negedge clk_dsp);
        end else begin
          source.push(stream_entry(entry));
        end
        queued = entry + 1;
      end
    end
  endtask

  // Waits until every queued entry has been taken and every slot has run.
  task automatic drain();
    wait_between_slots();
    repeat (200)
      @(negedge clk_dsp);
  endtask

  task automatic check_symbols_done(input string what);
    if (upper_monitor.pending() != 0 || lower_monitor.pending() != 0)
      fail($sformatf("%s: %0d upper and %0d lower expected symbols never appeared", what,
                     upper_monitor.pending(), lower_monitor.pending()));
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  task automatic power_up(input realtime length);
    dsp_rst_n = 1'b0;
    presetn   = 1'b0;
    fork
      begin
        while (dsp_reset_cycles < 5)
          @(negedge clk_dsp);
        armed = 1'b1;
      end
    join_none
    #(length);
    dsp_rst_n = 1'b1;
    presetn   = 1'b1;
    note_dsp_reset();
    while (!armed)
      @(negedge clk_dsp);
    check_reset_values("after power-up reset");
  endtask

  // Whole case, every event and every symbol
  task automatic run_case(input string name);
    if (!load_case(name))
      return;
    expect_symbols(-1, 0);
    play(entry_count, 1'b0);
    drain();
    check_symbols_done(name);
  endtask

  task automatic run_workload();
    real     spacing;
    int      first;
    int      last;

    power_up(100.0);
    run_case(case_name);

    // Output blocks before the first pause in the stream, less the first two
    first = 2;
    last  = -1;
    for (int index = 0; index < upper_monitor.block_times.size(); index++) begin
      if (first_pause == 0 || upper_monitor.block_times[index] < first_pause)
        last = index;
    end
    spacing = upper_monitor.block_spacing(first, last);
    if (spacing == 0.0) begin
      fail($sformatf("too few output blocks before the first pause to measure the block rate (%0d)", last + 1));
    end else begin
      $display("FIGURE cycles_per_block %0.2f", spacing);
      $display("FIGURE steady_from_ns %0.1f", upper_monitor.block_times[first]);
      $display("FIGURE steady_to_ns %0.1f", upper_monitor.block_times[last]);
      $display("upper block spacing %0.2f cycles, lower %0.2f, over output blocks %0d to %0d", spacing,
               lower_monitor.block_spacing(first, last), first, last);
    end
  endtask

  task automatic run_vectors();
    power_up(100.0);
    run_case(case_name);
  endtask

  // A second case in the same run, from a new power-up, since the bench
  // has no room for more runs
  task automatic run_next_case(input string name);
    phase = 0;
    case_name = name;
    $display("test %s continues on vectors %s", test_name, case_name);
    power_up(100.0);
    run_case(case_name);
  endtask

  // ====================================================================
  // Register and table rules
  // ====================================================================

  task automatic check_register_rules();
    logic [11:0] unmapped[$];
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] data;
    logic [3:0]  strobes;
    bit          error;

    // stopped, frozen and disabled, with the streams idle
    write_register(CONTROL_ADDRESS, CONTROL_RESET, 4'b1111, 1'b0, "register rules");
    wait_between_slots();

    // unmapped addresses and read-only registers
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h0FC, 12'h100, 12'h200, 12'h3FC,
                 12'hA00, 12'hA04, 12'hB00, 12'hC00, 12'hE00, 12'hFFC};
    foreach (unmapped[index]) begin
      check_register(unmapped[index], 32'h0, 1'b1, "unmapped read");
      write_register(unmapped[index], 32'hFFFF_FFFF, 4'b1111, 1'b1, "unmapped write");
    end
    read_register(BLOCK_COUNT_ADDRESS, earlier, error);
    write_register(STATUS_ADDRESS, 32'hFFFF_FFFF, 4'b1111, 1'b1, "read-only write");
    write_register(BLOCK_COUNT_ADDRESS, 32'h0000_0000, 4'b1111, 1'b1, "read-only write");
    write_register(DROP_COUNT_ADDRESS, 32'hFFFF_FFFF, 4'b1111, 1'b1, "read-only write");
    check_register(BLOCK_COUNT_ADDRESS, earlier, 1'b0, "BLOCK_COUNT after a refused write");
    check_register(CONTROL_ADDRESS, control_shadow, 1'b0, "CONTROL after refused writes");
    check_register(STEP_ADDRESS, step_shadow, 1'b0, "STEP after refused writes");

    // byte strobes and the two low address bits
    for (int round = 0; round < 16; round++) begin
      value   = $urandom();
      strobes = 4'(round);
      write_register(STEP_ADDRESS | 12'(round % 4), value, strobes, 1'b0, "STEP strobes");
      check_register(STEP_ADDRESS | 12'((round + 1) % 4), step_shadow, 1'b0, "STEP after a strobed write");
    end
    for (int round = 0; round < 16; round++) begin
      value   = $urandom() & ~32'(1 << RUN_BIT);
      strobes = 4'(round);
      write_register(CONTROL_ADDRESS, value, strobes, 1'b0, "CONTROL strobes");
      check_register(CONTROL_ADDRESS, control_shadow, 1'b0, "CONTROL after a strobed write");
    end

    // coefficients while frozen, and refused otherwise
    write_register(CONTROL_ADDRESS, CONTROL_RESET, 4'b1111, 1'b0, "register rules");
    for (int side = 0; side < 2; side++) begin
      for (int word = 0; word < 2; word++) begin
        value = $urandom();
        write_register(coefficient_address(side, 17 + side, word), value, 4'b1111, 1'b0, "coefficient write");
        check_register(coefficient_address(side, 17 + side, word), value, 1'b0, "coefficient read back");
        for (int round = 1; round < 15; round++)
          write_register(coefficient_address(side, 17 + side, word), ~value, 4'(round), 1'b1, "coefficient strobes");
        check_register(coefficient_address(side, 17 + side, word), value, 1'b0, "coefficient after a partial write");
      end
    end
    for (int side = 0; side < 2; side++) begin
      read_register(coefficient_address(side, 40, 0), earlier, error);
      write_register(CONTROL_ADDRESS, CONTROL_RESET & ~32'(1 << (side == UPPER ? FREEZE_UPPER_BIT : FREEZE_LOWER_BIT)),
                     4'b1111, 1'b0, "unfreeze");
      wait_between_slots();
      check_register(STATUS_ADDRESS, side == UPPER ? 32'h4 : 32'h2, 1'b0, "STATUS with one sideband unfrozen");
      check_register(coefficient_address(side, 40, 0), 32'h0, 1'b1, "coefficient read while unfrozen");
      write_register(coefficient_address(side, 40, 0), ~earlier, 4'b1111, 1'b1, "coefficient write while unfrozen");
      read_register(coefficient_address(1 - side, 40, 0), data, error);
      if (error)
        fail($sformatf("coefficient read of the frozen %s sideband refused", side_name(1 - side)));
      write_register(CONTROL_ADDRESS, CONTROL_RESET, 4'b1111, 1'b0, "freeze");
      wait_between_slots();
      check_register(coefficient_address(side, 40, 0), earlier, 1'b0, "coefficient after a refused write");
    end

    // dispersion entries, the shared staging register and the run rule
    for (int side = 0; side < 2; side++) begin
      value = $urandom();
      data  = $urandom();
      write_register(dispersion_address(side, 5 + side, 0), value, 4'b1111, 1'b0, "dispersion word 0");
      write_register(dispersion_address(side, 9 + side, 1), data, 4'b1111, 1'b0, "dispersion word 1");
      check_register(dispersion_address(side, 9 + side, 0), value, 1'b0, "staged dispersion word 0");
      check_register(dispersion_address(side, 9 + side, 1), data & 32'h3FFF, 1'b0, "dispersion word 1");
      for (int round = 0; round < 15; round++)
        write_register(dispersion_address(side, 9 + side, round % 2), ~data, 4'(round), 1'b1, "dispersion strobes");
      check_register(dispersion_address(side, 9 + side, 0), value, 1'b0, "dispersion after partial writes");
      write_register(CONTROL_ADDRESS, CONTROL_RESET | 32'(1 << RUN_BIT), 4'b1111, 1'b0, "run");
      check_register(dispersion_address(side, 9 + side, 0), 32'h0, 1'b1, "dispersion read while running");
      write_register(dispersion_address(side, 9 + side, 0), ~value, 4'b1111, 1'b1, "dispersion write while running");
      write_register(dispersion_address(side, 9 + side, 1), ~data, 4'b1111, 1'b1, "dispersion write while running");
      write_register(CONTROL_ADDRESS, CONTROL_RESET, 4'b1111, 1'b0, "stop");
      wait_between_slots();
      check_register(dispersion_address(side, 9 + side, 0), value, 1'b0, "dispersion after refused writes");
      check_register(dispersion_address(side, 9 + side, 1), data & 32'h3FFF, 1'b0, "dispersion after refused writes");
      write_register(dispersion_address(side, 12, 1), ~data, 4'b1111, 1'b0, "dispersion word 1 alone");
      check_register(dispersion_address(side, 12, 0), value, 1'b0, "staging register after refused writes");
    end
  endtask

  // ====================================================================
  // Counters
  // ====================================================================

  // Both counters step across their low byte, and DROP_COUNT across its
  // second byte too. Each start pair after the first drops the block that
  // the one before it began.
  task automatic check_counters();
    logic [31:0] drops;
    logic [31:0] blocks;
    bit          error;

    write_register(CONTROL_ADDRESS, CONTROL_RESET | 32'(1 << ENABLE_UPPER_BIT | 1 << ENABLE_LOWER_BIT),
                   4'b1111, 1'b0, "counters");
    wait_between_slots();
    read_register(DROP_COUNT_ADDRESS, drops, error);
    push_start_pairs(257);
    source.wait_idle();
    repeat (8)
      @(negedge clk_dsp);
    check_register(DROP_COUNT_ADDRESS, drops + 32'd256, 1'b0, "DROP_COUNT after 256 drops");
    push_start_pairs(65280);
    source.wait_idle();
    repeat (8)
      @(negedge clk_dsp);
    check_register(DROP_COUNT_ADDRESS, drops + 32'd65536, 1'b0, "DROP_COUNT after 65536 drops");

    // the block pair that follows drops the open one and runs
    read_register(BLOCK_COUNT_ADDRESS, blocks, error);
    write_register(CONTROL_ADDRESS, CONTROL_RESET | 32'(1 << RUN_BIT | 1 << ENABLE_UPPER_BIT | 1 << ENABLE_LOWER_BIT),
                   4'b1111, 1'b0, "counters");
    push_zero_blocks(256);
    expect_zero_symbols(253);
    wait_between_slots();
    check_register(BLOCK_COUNT_ADDRESS, blocks + 32'd256, 1'b0, "BLOCK_COUNT after 256 slots");
    check_register(DROP_COUNT_ADDRESS, drops + 32'd65537, 1'b0, "DROP_COUNT after 256 slots");
    check_symbols_done("zero blocks");
  endtask

  task automatic run_tables();
    power_up(100.0);
    run_case(case_name);
    check_register_rules();
    check_counters();
  endtask

  // ====================================================================
  // Control in mid-slot
  // ====================================================================

  // A write lands in the slot whose first output beat it follows. A freeze
  // takes effect at the next slot start, so STATUS shows it in effect only
  // once the unfrozen slot has ended. Clearing run lets the slot finish.
  task automatic check_mid_slot_control();
    logic [31:0] status;
    logic [31:0] blocks;
    bit          error;
    logic [31:0] running_unfrozen;
    logic [31:0] frozen_upper;

    running_unfrozen = 32'(1 << ENABLE_UPPER_BIT | 1 << ENABLE_LOWER_BIT | 1 << RUN_BIT);
    frozen_upper     = running_unfrozen | 32'(1 << FREEZE_UPPER_BIT);

    // restart with an empty pipeline and fill it
    write_register(CONTROL_ADDRESS, running_unfrozen & ~32'(1 << RUN_BIT), 4'b1111, 1'b0, "mid-slot stop");
    wait_between_slots();
    write_register(CONTROL_ADDRESS, running_unfrozen, 4'b1111, 1'b0, "mid-slot start");
    push_zero_blocks(3);
    wait_between_slots();

    // freeze set in an unfrozen slot, then STATUS at once
    expect_zero_symbols(1);
    push_zero_blocks(1);
    wait_first_output("mid-slot freeze");
    write_register(CONTROL_ADDRESS, frozen_upper, 4'b1111, 1'b0, "mid-slot freeze", 1'b1);
    read_register(STATUS_ADDRESS, status, error, 1'b1);
    if (error || status[RUNNING_BIT] && status[2:1] != 2'b00 || !status[RUNNING_BIT] && status[2:1] != 2'b01)
      fail($sformatf("STATUS 0x%08x with PSLVERR %0d after a freeze set in an unfrozen slot", status, error));
    $display("STATUS after a freeze in mid-slot: 0x%08x, %s", status,
             choose(status[RUNNING_BIT], "read inside the slot", "read after the slot"));
    wait_between_slots();
    check_register(STATUS_ADDRESS, 32'h0000_0002, 1'b0, "STATUS once the unfrozen slot has ended");

    // run cleared in a slot: the slot finishes and no other starts
    write_register(CONTROL_ADDRESS, running_unfrozen, 4'b1111, 1'b0, "mid-slot unfreeze");
    wait_between_slots();
    expect_zero_symbols(1);
    push_zero_blocks(1);
    wait_first_output("mid-slot stop");
    write_register(CONTROL_ADDRESS, running_unfrozen & ~32'(1 << RUN_BIT), 4'b1111, 1'b0, "mid-slot stop", 1'b1);
    wait_between_slots();
    check_symbols_done("slot that run was cleared in");
    read_register(BLOCK_COUNT_ADDRESS, blocks, error);
    push_zero_blocks(1);
    source.wait_idle();
    repeat (16)
      @(negedge clk_dsp);
    check_register(STATUS_ADDRESS, 32'h0000_0010, 1'b0, "STATUS with a block waiting while stopped");
    check_register(BLOCK_COUNT_ADDRESS, blocks, 1'b0, "BLOCK_COUNT with a block waiting while stopped");

    // the waiting block runs after the restart, into an empty pipeline
    write_register(CONTROL_ADDRESS, running_unfrozen, 4'b1111, 1'b0, "mid-slot restart");
    wait_between_slots();
    check_register(BLOCK_COUNT_ADDRESS, blocks + 32'd1, 1'b0, "BLOCK_COUNT after the restart");
  endtask

  // ====================================================================
  // Freeze inside an unfrozen slot
  // ====================================================================

  // A freeze set in a slot whose freeze tag is clear is not in effect
  // until that slot ends (Interface, section 5). At the rated clocks the
  // slot is over before a STATUS read that follows the freeze write can
  // reach clk_dsp, so clk_dsp runs slower for this check. The handshake is
  // four-phase, and no rule checked here depends on the ratio of the
  // clocks. The write follows the first output beat of the only slot, so
  // it lands inside that slot, and an output beat of that slot after the
  // read shows that the read was taken inside it too.
  localparam real SLOW_DSP_NS = 4.0;

  task automatic check_freeze_in_slot();
    logic [31:0] status;
    logic [31:0] running_unfrozen;
    logic [31:0] frozen_upper;
    bit          error;
    real         rated_ns;
    int          first_beat;
    int          seen;

    running_unfrozen = 32'(1 << ENABLE_UPPER_BIT | 1 << ENABLE_LOWER_BIT | 1 << RUN_BIT);
    frozen_upper     = running_unfrozen | 32'(1 << FREEZE_UPPER_BIT);

    // restart with an empty pipeline on the slow clock and fill it
    write_register(CONTROL_ADDRESS, running_unfrozen & ~32'(1 << RUN_BIT), 4'b1111, 1'b0, "freeze in a slot");
    wait_between_slots();
    rated_ns      = dsp_period_ns;
    dsp_period_ns = SLOW_DSP_NS;
    repeat (4)
      @(negedge clk_dsp);
    write_register(CONTROL_ADDRESS, running_unfrozen, 4'b1111, 1'b0, "freeze in a slot");
    push_zero_blocks(3);
    wait_between_slots();

    // one slot, freeze set after its first output beat, STATUS at once
    expect_zero_symbols(1);
    push_zero_blocks(1);
    first_beat = upper_beats;
    wait_first_output("freeze in a slot");
    write_register(CONTROL_ADDRESS, frozen_upper, 4'b1111, 1'b0, "freeze in a slot", 1'b1);
    read_register(STATUS_ADDRESS, status, error, 1'b1);
    seen = upper_beats - first_beat;
    if (seen >= 32)
      fail($sformatf("freeze in a slot: the STATUS read ended after all %0d output beats of the slot", seen));
    else if (error || status[2:0] != 3'b001)
      fail($sformatf("STATUS 0x%08x with PSLVERR %0d in the slot that the upper freeze was set in, expected 0x1 in bits 2:0",
                     status, error));
    $display("freeze in a slot at clk_dsp %0.2f ns: STATUS 0x%08x, read with %0d output beats of the slot still to come",
             dsp_period_ns, status, 32 - seen);

    wait_between_slots();
    check_register(STATUS_ADDRESS, 32'h0000_0002, 1'b0, "STATUS once the slot of the freeze has ended");
    check_symbols_done("slot of the freeze");

    dsp_period_ns = rated_ns;
    repeat (4)
      @(negedge clk_dsp);
  endtask

  task automatic run_freeze();
    power_up(100.0);
    run_case(case_name);
    check_mid_slot_control();
    check_freeze_in_slot();
  endtask

  // ====================================================================
  // Minimum resets
  // ====================================================================

  // Each reset is exactly the minimum length. Its start is swept over the
  // pclk cycles of a transfer and the return of the handshake to idle.
  task automatic sweep_point(input int kind, input int cycle, input realtime offset, input bit write);
    logic [31:0] old_step;
    logic [31:0] new_step;
    logic [31:0] expected;
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          dsp_side;
    bit          apb_side;
    string       what;

    dsp_side = kind != 1;
    apb_side = kind != 0;
    what     = choose(kind == 0, "clk_dsp", choose(kind == 1, "pclk", "combined"));
    what     = $sformatf("%s reset of 40 ns at cycle %0d + %0.1f ns of a %s", what, cycle, offset,
                         choose(write, "write", "read"));

    old_step = $urandom() & STEP_MASK;
    new_step = ~old_step & STEP_MASK;
    write_register(STEP_ADDRESS, old_step, 4'b1111, 1'b0, what);

    start_background(write, STEP_ADDRESS, new_step);
    #(apb_period_ns * cycle + offset);
    if (dsp_side)
      dsp_rst_n = 1'b0;
    if (apb_side)
      presetn = 1'b0;
    #(MIN_RESET_NS);
    dsp_rst_n = 1'b1;
    presetn   = 1'b1;
    if (dsp_side)
      after_dsp_reset();

    if (!apb_side)
      wait_background(1000.0, what);
    if (!background_done || background_ended && !write && !background_error && background_data !== old_step)
      fail($sformatf("%s: the access ended %0d with PSLVERR %0d and data 0x%08x, expected 0x%08x",
                     what, background_ended, background_error, background_data, old_step));
    if (background_ended && write && !background_error)
      note_write(STEP_ADDRESS, new_step, 4'b1111);

    // the first access after the reset
    expected = dsp_side ? STEP_RESET : write && background_ended && !background_error ? new_step : old_step;
    apb.transfer(1'b0, STEP_ADDRESS, '0, 4'b0000, !apb.busy, done, error, data);
    if (!done || error || data !== expected && !(kind == 1 && write && data === new_step))
      fail($sformatf("%s: first read of STEP gave 0x%08x with PSLVERR %0d, expected 0x%08x",
                     what, data, error, expected));
    step_shadow = data & STEP_MASK;

    // and normal service after it
    write_register(STEP_ADDRESS, old_step, 4'b1111, 1'b0, what);
    check_register(STEP_ADDRESS, old_step, 1'b0, what);
    if (dsp_side)
      check_reset_values_except_step(what);
  endtask

  task automatic check_reset_values_except_step(input string what);
    check_register(CONTROL_ADDRESS, CONTROL_RESET, 1'b0, {what, ", CONTROL"});
    check_register(STATUS_ADDRESS, STATUS_RESET, 1'b0, {what, ", STATUS"});
    check_register(BLOCK_COUNT_ADDRESS, 32'h0, 1'b0, {what, ", BLOCK_COUNT"});
  endtask

  // A read whose acknowledge is on its way to pclk, with the clk_dsp reset
  // falling in each clk_dsp cycle from before the acknowledge to the pclk
  // edge that takes the answer. The read must return its data or PSLVERR.
  realtime ready_time = 0;

  always @(posedge apb_pready)
    ready_time = $realtime;

  task automatic sweep_answer_reset();
    logic [31:0] value;
    realtime     capture;
    realtime     offset;
    int          points;
    int          correct;
    int          refused;
    string       what;

    value = 32'h0000_0A05;
    write_register(STEP_ADDRESS, value, 4'b1111, 1'b0, "answer sweep");
    start_background(1'b0, STEP_ADDRESS, '0);
    wait_background(1000.0, "answer sweep");
    capture = ready_time - background_start;

    points  = $rtoi(45.0 / dsp_period_ns);
    correct = 0;
    refused = 0;
    for (int point = 0; point < points; point++) begin
      offset = capture - 42.0 + point * dsp_period_ns;
      what   = $sformatf("clk_dsp reset %0.2f ns after the setup phase of a read answered at %0.2f ns",
                         offset, capture);
      write_register(STEP_ADDRESS, value, 4'b1111, 1'b0, what);
      start_background(1'b0, STEP_ADDRESS, '0);
      #(offset);
      dsp_rst_n = 1'b0;
      #(MIN_RESET_NS);
      dsp_rst_n = 1'b1;
      after_dsp_reset();
      wait_background(1000.0, what);

      if (background_ended && !background_error && background_data === value)
        correct++;
      else if (background_ended && background_error && background_data === 32'h0)
        refused++;
      else
        fail($sformatf("%s: ended %0d with PSLVERR %0d and data 0x%08x, expected 0x%08x or PSLVERR",
                       what, background_ended, background_error, background_data, value));
    end
    $display("answer sweep: %0d clk_dsp cycles, %0d reads correct, %0d refused", points, correct, refused);
    check_reset_values("after the answer sweep");
  endtask

  task automatic run_reset_min();
    int          stop;
    int          length;
    int          taken;

    // from a random start state, both resets together
    power_up(MIN_RESET_NS);
    if (!load_case(case_name))
      return;
    stop = block_entry(prefix_blocks);
    expect_symbols(0, prefix_blocks - 3);
    play(stop, 1'b0);
    drain();
    check_symbols_done("first blocks after the power-up reset");

    // length of an undisturbed transfer in pclk cycles
    write_register(STEP_ADDRESS, 32'h0, 4'b1111, 1'b0, "transfer length");
    start_background(1'b0, STEP_ADDRESS, '0);
    wait_background(1000.0, "transfer length");
    length = $rtoi(($realtime - background_start) / apb_period_ns + 0.5);
    $display("an undisturbed transfer takes %0d pclk cycles", length);

    for (int kind = 0; kind < 3; kind++) begin
      for (int cycle = 0; cycle < length + 6; cycle++)
        sweep_point(kind, cycle, 0.5 + 1.3 * ((cycle + 3 * kind) % 7), (cycle + kind) % 2 == 0);
    end
    sweep_answer_reset();

    // a clk_dsp reset alone in mid-block, with the streams still offered
    upper_monitor.clear();
    lower_monitor.clear();
    expect_symbols(0, prefix_blocks - 3);
    taken = source.beats[UPPER];
    play(stop, 1'b1);
    while (source.beats[UPPER] < taken + 64 * 5 + 37)
      @(negedge clk_dsp);
    dsp_rst_n = 1'b0;
    #(MIN_RESET_NS);
    dsp_rst_n = 1'b1;
    after_dsp_reset();
    upper_monitor.clear();
    lower_monitor.clear();
    source.flush();
    check_reset_values("after a clk_dsp reset alone in mid-block");

    // the same blocks again, with a pclk reset alone in mid-stream
    expect_symbols(0, prefix_blocks - 3);
    taken = source.beats[UPPER];
    fork
      begin
        while (source.beats[UPPER] < taken + 64 * 2 + 10)
          @(negedge clk_dsp);
        presetn = 1'b0;
        #(MIN_RESET_NS);
        presetn = 1'b1;
      end
    join_none
    play(stop, 1'b1);
    drain();
    check_symbols_done("first blocks after the clk_dsp reset");
  endtask

  // ====================================================================
  // Coefficient load in mid-stream
  // ====================================================================

  // The window repeats one block pair, so each upper output block of the
  // window must equal the outputs of the table after some number of the
  // load's writes, and never fewer than the block before it. Each write
  // waits a one-lane slot after the last, so at most one lands while a
  // block is combined.
  localparam int LOAD_WRITES = 128;
  localparam int LOAD_GAP    = 130;

  logic [43:0] load_words   [LOAD_WRITES];
  logic [31:0] window_words [2 + (LOAD_WRITES + 1) * 32];
  symbol_t     window_beats [32];
  int          window_first   = -1;
  int          window_blocks  = 0;
  int          window_state   = 0;
  int          window_checked = 0;
  int          upper_beats    = 0;
  bit          load_done      = 1'b1;

  function automatic bit load_window(string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    if (!readable({folder, "load_upper.hex"}) || !readable({folder, "window_upper.hex"})) begin
      fail($sformatf("load vectors of %s are missing", name));
      return 1'b0;
    end
    $readmemh({folder, "load_upper.hex"}, load_words);
    $readmemh({folder, "window_upper.hex"}, window_words);
    window_first  = int'(window_words[0]);
    window_blocks = int'(window_words[1]);
    return 1'b1;
  endfunction

  task automatic stream_load();
    for (int index = 0; index < LOAD_WRITES; index++) begin
      write_register(load_words[index][43:32], load_words[index][31:0], 4'b1111, 1'b0, "load in mid-stream");
      repeat (LOAD_GAP)
        @(negedge clk_dsp);
    end
    load_done = 1'b1;
  endtask

  // The flag changes between beats, so the monitor and this check agree
  always @(posedge clk_dsp)
    upper_window <= window_first >= 0 && upper_beats >= 32 * window_first
                    && upper_beats < 32 * (window_first + window_blocks);

  always @(negedge clk_dsp) begin
    if (armed && dm_upper_valid) begin
      if (upper_window)
        take_window_beat();
      upper_beats++;
    end
  end

  function automatic bit window_match(int state);
    for (int beat = 0; beat < 32; beat++) begin
      if ({window_beats[beat].q, window_beats[beat].i} !== window_words[2 + 32 * state + beat][19:0])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void take_window_beat();
    int state;
    window_beats[upper_beats % 32] = '{i: dm_upper_i, q: dm_upper_q};
    if (upper_beats % 32 != 31)
      return;
    state = window_state;
    while (state <= LOAD_WRITES && !window_match(state))
      state++;
    if (state > LOAD_WRITES)
      fail($sformatf("upper block %0d of the load window matches no table from %0d writes on",
                     upper_beats / 32, window_state));
    else
      window_state = state;
    window_checked++;
  endfunction

  task automatic run_coefficient_load();
    power_up(100.0);
    if (!load_window(case_name))
      return;
    run_case(case_name);
    if (window_checked != window_blocks)
      fail($sformatf("%0d of %0d upper blocks of the load window were seen", window_checked, window_blocks));
    $display("load window: %0d upper blocks checked, the last with the table after %0d of %0d writes",
             window_checked, window_state, LOAD_WRITES);
    check_write_clash();
  endtask

  // ====================================================================
  // Coefficient writes against the combiner
  // ====================================================================

  // A lower coefficient word is written and read back while zero blocks
  // stream with both sidebands frozen. The writes start an odd number of
  // pclk cycles apart, and a pclk cycle is about 15 clk_dsp cycles, so they
  // fall on every cycle of a slot, the one in which the combiner reads the
  // same entry of copy A included.
  localparam int CLASH_WRITES = 144;
  localparam int CLASH_BIN    = 21;

  int pclk_cycles   = 0;
  bit clash_feeding = 1'b0;

  always @(negedge pclk)
    pclk_cycles++;

  // Keeps two zero blocks queued. The last three stay inside the slice.
  task automatic feed_zero_blocks();
    int pushed;
    int taken;
    pushed = 0;
    taken  = source.beats[UPPER];
    while (clash_feeding) begin
      if (64 * pushed - int'(source.beats[UPPER] - taken) < 128) begin
        if (pushed >= 3)
          expect_zero_symbols(1);
        push_zero_blocks(1);
        pushed++;
      end
      @(negedge clk_dsp);
    end
  endtask

  task automatic check_write_clash();
    logic [31:0] frozen;
    logic [31:0] value;
    logic [11:0] address;
    int          spacing;
    int          first;

    frozen = CONTROL_RESET | 32'(1 << ENABLE_UPPER_BIT | 1 << ENABLE_LOWER_BIT);

    // restart with an empty pipeline
    write_register(CONTROL_ADDRESS, frozen, 4'b1111, 1'b0, "write clash");
    wait_between_slots();
    write_register(CONTROL_ADDRESS, frozen | 32'(1 << RUN_BIT), 4'b1111, 1'b0, "write clash");
    clash_feeding = 1'b1;
    fork
      feed_zero_blocks();
    join_none

    spacing = 0;
    first   = pclk_cycles;
    for (int index = 0; index < CLASH_WRITES; index++) begin
      while (pclk_cycles < first + spacing * index)
        @(negedge pclk);
      value   = {~16'(index), 16'(index)};
      address = coefficient_address(LOWER, CLASH_BIN, index % 2);
      write_register(address, value, 4'b1111, 1'b0, "write clash");
      check_register(address, value, 1'b0, $sformatf("write clash %0d", index));
      if (index == 0)
        spacing = (pclk_cycles - first + 1) | 1;
    end
    $display("write clash: %0d writes of lower bin %0d, %0d pclk cycles apart", CLASH_WRITES, CLASH_BIN,
             spacing);

    clash_feeding = 1'b0;
    wait_between_slots();
    check_symbols_done("zero blocks of the write clash");
  endtask

  // ====================================================================
  // Watchdog and verdict
  // ====================================================================

  task automatic watchdog();
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_run();
  endtask

  task automatic finish_run();
    int monitor_errors;
    monitor_errors = upper_monitor.errors() + lower_monitor.errors();
    errors += monitor_errors + apb.hangs + apb.early_ready;
    $display("upper: %0d symbols matched, %0d wrong, %0d unexpected", upper_monitor.matched,
             upper_monitor.mismatches, upper_monitor.unexpected);
    $display("lower: %0d symbols matched, %0d wrong, %0d unexpected", lower_monitor.matched,
             lower_monitor.mismatches, lower_monitor.unexpected);
    if (sent_known)
      $display("decisions against the transmitted symbols: %0d upper and %0d lower wrong",
               upper_monitor.wrong_decisions, lower_monitor.wrong_decisions);
    $display("%0d APB transfers, %0d beats upper, %0d beats lower, %0d errors, ended at %0t",
             apb.transfers, source.beats[UPPER], source.beats[LOWER], errors, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s with %0d errors", test_name, errors);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    case_name = test_name == "reset_min" ? "workload" : test_name;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", dsp_period_ns));
    void'($value$plusargs("pclk_ns=%f", apb_period_ns));
    void'($value$plusargs("limit_us=%f", limit_us));
    void'($value$plusargs("ready_split=%d", max_ready_split));
    $display("test %s on vectors %s, clk_dsp %0.4f ns, pclk %0.2f ns", test_name, case_name,
             dsp_period_ns, apb_period_ns);

    fork
      run_dsp_clock();
      run_apb_clock();
      watchdog();
    join_none

    case (test_name)
      "workload":  run_workload();
      "tables":    run_tables();
      "freeze":    run_freeze();
      "reset_min": run_reset_min();
      "coefficient_load": run_coefficient_load();
      "framing": begin
        run_vectors();
        run_next_case("slip");
      end
      "enable": begin
        run_vectors();
        run_next_case("join");
      end
      "slip", "join", "reset_dsp", "reset_apb", "saturation", "bins", "clean_signal":
        run_vectors();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
