// ============================================================================
// smoke_tb.sv    Program-driven smoke bench of the slice top
// ============================================================================

module smoke_tb #(
  parameter int LANES = 2
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_dsp = 1'b0;
  logic pclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic presetn = 1'b0;

  always #1 clk_dsp = !clk_dsp;

  initial begin
    #7;
    forever #15 pclk = !pclk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================

  logic        fe_upper_valid = 1'b0;
  logic        fe_upper_ready;
  logic [7:0]  fe_upper_i = '0;
  logic [7:0]  fe_upper_q = '0;
  logic        fe_upper_start = 1'b0;
  logic        fe_lower_valid = 1'b0;
  logic        fe_lower_ready;
  logic [7:0]  fe_lower_i = '0;
  logic [7:0]  fe_lower_q = '0;
  logic        fe_lower_start = 1'b0;
  logic        dm_upper_valid;
  logic [9:0]  dm_upper_i;
  logic [9:0]  dm_upper_q;
  logic        dm_lower_valid;
  logic [9:0]  dm_lower_i;
  logic [9:0]  dm_lower_q;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = 4'hf;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  tssb_slice #(
    .LANES(LANES)
  ) dut (
    .clk_dsp       (clk_dsp),
    .pclk          (pclk),
    .dsp_rst_n     (dsp_rst_n),
    .presetn       (presetn),
    .fe_upper_valid(fe_upper_valid),
    .fe_upper_ready(fe_upper_ready),
    .fe_upper_i    (fe_upper_i),
    .fe_upper_q    (fe_upper_q),
    .fe_upper_start(fe_upper_start),
    .fe_lower_valid(fe_lower_valid),
    .fe_lower_ready(fe_lower_ready),
    .fe_lower_i    (fe_lower_i),
    .fe_lower_q    (fe_lower_q),
    .fe_lower_start(fe_lower_start),
    .dm_upper_valid(dm_upper_valid),
    .dm_upper_i    (dm_upper_i),
    .dm_upper_q    (dm_upper_q),
    .dm_lower_valid(dm_lower_valid),
    .dm_lower_i    (dm_lower_i),
    .dm_lower_q    (dm_lower_q),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (3'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Log
  // ==========================================================================

  int log_file;
  int cycle = 0;

  always @(negedge clk_dsp) begin
    cycle <= cycle + 1;
    if (dm_upper_valid) begin
      $fdisplay(log_file, "D 0 %03x %03x", dm_upper_i, dm_upper_q);
    end
    if (dm_lower_valid) begin
      $fdisplay(log_file, "D 1 %03x %03x", dm_lower_i, dm_lower_q);
    end
  end

  // Slot starts and gaps, to show that the run covered both
  int slots = 0;
  int gapped = 0;
  logic running_before = 1'b0;

  always @(negedge clk_dsp) begin
    if (dut.u_sequencer.block_take) begin
      slots <= slots + 1;
      if (!running_before) begin
        gapped <= gapped + 1;
      end
    end
    running_before <= dut.u_sequencer.slot_tick;
  end

  // Cycles in which each gate was open outside reset, upper then lower
  int open_cycles [4][2];

  initial begin
    for (int unit = 0; unit < 4; unit++) begin
      open_cycles[unit] = '{0, 0};
    end
  end

  always @(negedge clk_dsp) begin
    if (!dut.dsp_reset) begin
      for (int s = 0; s < 2; s++) begin
        open_cycles[0][s] += int'(dut.forward_enable[s]);
        open_cycles[1][s] += int'(dut.inverse_enable[s]);
        open_cycles[2][s] += int'(dut.error_enable[s]);
        open_cycles[3][s] += int'(dut.update_enable[s]);
      end
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // ==========================================================================
  // Field source
  // ==========================================================================

  logic [31:0] pairs [64];

  // Beats change at the falling edge; a beat has gone when valid met the
  // ready that stood before the rising edge.
  task automatic push_block(input int gap);
    int beat;
    logic ready_before;
    repeat (gap) @(negedge clk_dsp);
    beat = 0;
    ready_before = 1'b0;
    while (beat < 64) begin
      @(negedge clk_dsp);
      if (fe_upper_valid && ready_before) begin
        beat++;
      end
      ready_before = fe_upper_ready && fe_lower_ready;
      if (beat < 64) begin
        fe_upper_valid <= 1'b1;
        fe_lower_valid <= 1'b1;
        fe_upper_start <= beat == 0;
        fe_lower_start <= beat == 0;
        fe_upper_i <= pairs[beat][7:0];
        fe_upper_q <= pairs[beat][15:8];
        fe_lower_i <= pairs[beat][23:16];
        fe_lower_q <= pairs[beat][31:24];
      end else begin
        fe_upper_valid <= 1'b0;
        fe_lower_valid <= 1'b0;
      end
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(negedge clk_dsp);
      if (dut.u_sequencer.slot_running || dut.u_sequencer.waiting_count != 0 || dut.u_sequencer.block_commit) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================

  initial begin
    string program_name;
    string log_name;
    int    program_file;
    string operation;
    int    address;
    int    value;
    int    count;
    logic [31:0] read_data;
    logic        error;

    if (!$value$plusargs("program=%s", program_name)) begin
      $fatal(1, "no +program");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "no +log");
    end
    program_file = $fopen(program_name, "r");
    log_file = $fopen(log_name, "w");

    #100;
    dsp_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(negedge clk_dsp);

    while ($fscanf(program_file, "%s", operation) == 1) begin
      if (operation == "W") begin
        count = $fscanf(program_file, "%h %h", address, value);
        apb_access(1'b1, 12'(address), value, read_data, error);
        $fdisplay(log_file, "W %03x %0d", address, error);
      end else if (operation == "R") begin
        count = $fscanf(program_file, "%h", address);
        apb_access(1'b0, 12'(address), 32'd0, read_data, error);
        $fdisplay(log_file, "R %03x %08x %0d", address, read_data, error);
      end else if (operation == "B") begin
        count = $fscanf(program_file, "%d", value);
        for (int i = 0; i < 64; i++) begin
          count = $fscanf(program_file, "%h", pairs[i]);
        end
        push_block(value);
      end else if (operation == "I") begin
        wait_idle();
      end else begin
        $fatal(1, "unknown operation %s", operation);
      end
    end

    $fdisplay(log_file, "S %0d %0d %0d", slots, gapped, cycle);
    $fdisplay(log_file, "P FORWARD_START %0d", dut.FORWARD_START);
    $fdisplay(log_file, "P STORE_START %0d", dut.STORE_START);
    $fdisplay(log_file, "P COMBINE_START %0d", dut.COMBINE_START);
    $fdisplay(log_file, "P INVERSE_START %0d", dut.INVERSE_START);
    $fdisplay(log_file, "P OUTPUT_START %0d", dut.OUTPUT_START);
    $fdisplay(log_file, "P STROBE_START %0d", dut.STROBE_START);
    $fdisplay(log_file, "P ERROR_START %0d", dut.ERROR_START);
    $fdisplay(log_file, "P UPDATE_START %0d", dut.UPDATE_START);
    $fdisplay(log_file, "P WRITE_START %0d", dut.WRITE_START);
    $fdisplay(log_file, "P FREEZE_FIRST %0d", dut.FREEZE_FIRST);
    $fdisplay(log_file, "P STEP_SLOT %0d", dut.STEP_SLOT);
    $fdisplay(log_file, "P TRANSFORM %0d", dut.TRANSFORM);
    $fdisplay(log_file, "P UPDATE_LATENCY %0d", tssb_pkg::UPDATE_LATENCY);
    $fdisplay(log_file, "P ERROR_DEPTH %0d", dut.u_error_delay_upper.HIGH_DEPTH + 1);
    for (int unit = 0; unit < 4; unit++) begin
      $fdisplay(log_file, "G %0d %0d %0d", unit, open_cycles[unit][0], open_cycles[unit][1]);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
