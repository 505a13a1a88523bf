// ======================================================================
// apb_control_tb.sv    Unit test of the APB slave and control registers
// ======================================================================

`timescale 1ns/1ps

module apb_control_tb;

  // ====================================================================
  // Settings
  // ====================================================================

  int      seed           = 1;
  int      random_count   = 400;
  int      reset_trials   = 60;
  real     dsp_half_ns    = 0.33335;
  real     apb_half_ns    = 5.0;
  real     apb_phase_ns   = 1.3;
  int      errors         = 0;
  int      transfers      = 0;
  int      cut_by_dsp     = 0;
  int      waited_out     = 0;
  int      landed_in_cut  = 0;
  int      lost_in_cut    = 0;

  localparam int TIMEOUT_CYCLES = 40;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  // ====================================================================
  // Clocks and resets, connected as at the top
  // ====================================================================

  logic clk_dsp   = 1'b0;
  logic pclk      = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic presetn   = 1'b0;

  initial begin
    #(apb_phase_ns);
    forever #(apb_half_ns) pclk = ~pclk;
  end

  initial
    forever #(dsp_half_ns) clk_dsp = ~clk_dsp;

  logic dsp_reset_sync_n;
  logic pclk_reset_sync_n;
  logic dsp_reset_pclk_n;

  synchronizer u_dsp_reset_sync (
    .clk (clk_dsp),
    .d   (dsp_rst_n),
    .q   (dsp_reset_sync_n)
  );

  synchronizer u_pclk_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (pclk_reset_sync_n)
  );

  synchronizer u_dsp_reset_pclk_sync (
    .clk (pclk),
    .d   (dsp_rst_n),
    .q   (dsp_reset_pclk_n)
  );

  // ====================================================================
  // Units under test
  // ====================================================================

  logic        psel    = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite  = 1'b0;
  logic [11:0] paddr   = '0;
  logic [31:0] pwdata  = '0;
  logic [3:0]  pstrb   = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  logic        run;
  logic        run_set;
  logic        enable_upper;
  logic        enable_lower;
  logic        freeze_upper;
  logic        freeze_lower;
  logic [3:0]  step_upper;
  logic [3:0]  step_lower;

  logic        slot_running           = 1'b0;
  logic        slot_start             = 1'b0;
  logic        freeze_in_effect_upper = 1'b1;
  logic        freeze_in_effect_lower = 1'b1;
  logic [3:0]  buffer_level           = 4'd0;
  logic        block_dropped          = 1'b0;

  logic [1:0]  coefficient_table_write;
  logic [1:0]  coefficient_table_read;
  logic [1:0]  dispersion_table_write;
  logic [1:0]  dispersion_table_read;
  logic [5:0]  table_entry;
  logic [63:0] table_write_data;
  logic [63:0] table_write_mask;
  logic [63:0] coefficient_read_data_upper;
  logic [63:0] coefficient_read_data_lower;
  logic [45:0] dispersion_read_data_upper;
  logic [45:0] dispersion_read_data_lower;

  apb_slave u_apb (
    .clk                (pclk),
    .reset              (!pclk_reset_sync_n),
    .dsp_in_reset       (!dsp_reset_pclk_n),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr[11:2]),
    .pwdata             (pwdata),
    .pstrb              (pstrb),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  control_regs u_regs (
    .clk                         (clk_dsp),
    .reset                       (!dsp_reset_sync_n),
    .request                     (request),
    .request_address             (request_address),
    .request_write               (request_write),
    .request_write_data          (request_write_data),
    .request_strobe              (request_strobe),
    .acknowledge                 (acknowledge),
    .response_read_data          (response_read_data),
    .response_error              (response_error),
    .run                         (run),
    .run_set                     (run_set),
    .enable_upper                (enable_upper),
    .enable_lower                (enable_lower),
    .freeze_upper                (freeze_upper),
    .freeze_lower                (freeze_lower),
    .step_upper                  (step_upper),
    .step_lower                  (step_lower),
    .slot_running                (slot_running),
    .slot_start                  (slot_start),
    .freeze_in_effect_upper      (freeze_in_effect_upper),
    .freeze_in_effect_lower      (freeze_in_effect_lower),
    .buffer_level                (buffer_level),
    .block_dropped               (block_dropped),
    .coefficient_table_write     (coefficient_table_write),
    .coefficient_table_read      (coefficient_table_read),
    .dispersion_table_write      (dispersion_table_write),
    .dispersion_table_read       (dispersion_table_read),
    .table_entry                 (table_entry),
    .table_write_data            (table_write_data),
    .table_write_mask            (table_write_mask),
    .coefficient_read_data_upper (coefficient_read_data_upper),
    .coefficient_read_data_lower (coefficient_read_data_lower),
    .dispersion_read_data_upper  (dispersion_read_data_upper),
    .dispersion_read_data_lower  (dispersion_read_data_lower)
  );

  // A second instance whose request the test drives directly, to hold a
  // request high across its reset
  logic        alone_reset   = 1'b1;
  logic        alone_request = 1'b1;
  logic        alone_acknowledge;
  logic [31:0] alone_read_data;
  logic        alone_error;

  control_regs u_regs_alone (
    .clk                         (clk_dsp),
    .reset                       (alone_reset),
    .request                     (alone_request),
    .request_address             (10'd0),
    .request_write               (1'b0),
    .request_write_data          (32'd0),
    .request_strobe              (4'd0),
    .acknowledge                 (alone_acknowledge),
    .response_read_data          (alone_read_data),
    .response_error              (alone_error),
    .run                         (),
    .run_set                     (),
    .enable_upper                (),
    .enable_lower                (),
    .freeze_upper                (),
    .freeze_lower                (),
    .step_upper                  (),
    .step_lower                  (),
    .slot_running                (1'b0),
    .slot_start                  (1'b0),
    .freeze_in_effect_upper      (1'b0),
    .freeze_in_effect_lower      (1'b0),
    .buffer_level                (4'd0),
    .block_dropped               (1'b0),
    .coefficient_table_write     (),
    .coefficient_table_read      (),
    .dispersion_table_write      (),
    .dispersion_table_read       (),
    .table_entry                 (),
    .table_write_data            (),
    .table_write_mask            (),
    .coefficient_read_data_upper (64'd0),
    .coefficient_read_data_lower (64'd0),
    .dispersion_read_data_upper  (46'd0),
    .dispersion_read_data_lower  (46'd0)
  );

  // ====================================================================
  // Table memories, wired as the top wires them
  // ====================================================================

  logic [63:0] copy_a_data_upper;
  logic [63:0] copy_a_data_lower;

  mem_1r1w_64x64 u_copy_a_upper (
    .clk           (clk_dsp),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .write_enable  (coefficient_table_write[0]),
    .write_address (table_entry),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_data     (copy_a_data_upper)
  );

  mem_1r1w_64x64 u_copy_b_upper (
    .clk           (clk_dsp),
    .read_enable   (coefficient_table_read[0]),
    .read_address  (table_entry),
    .write_enable  (coefficient_table_write[0]),
    .write_address (table_entry),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_data     (coefficient_read_data_upper)
  );

  mem_1r1w_64x64 u_copy_a_lower (
    .clk           (clk_dsp),
    .read_enable   (1'b0),
    .read_address  (6'd0),
    .write_enable  (coefficient_table_write[1]),
    .write_address (table_entry),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_data     (copy_a_data_lower)
  );

  mem_1r1w_64x64 u_copy_b_lower (
    .clk           (clk_dsp),
    .read_enable   (coefficient_table_read[1]),
    .read_address  (table_entry),
    .write_enable  (coefficient_table_write[1]),
    .write_address (table_entry),
    .write_data    (table_write_data),
    .write_mask    (table_write_mask),
    .read_data     (coefficient_read_data_lower)
  );

  mem_sp_32x46 u_dispersion_upper (
    .clk          (clk_dsp),
    .read_enable  (dispersion_table_read[0]),
    .write_enable (dispersion_table_write[0]),
    .address      (table_entry[4:0]),
    .write_data   (table_write_data[45:0]),
    .read_data    (dispersion_read_data_upper)
  );

  mem_sp_32x46 u_dispersion_lower (
    .clk          (clk_dsp),
    .read_enable  (dispersion_table_read[1]),
    .write_enable (dispersion_table_write[1]),
    .address      (table_entry[4:0]),
    .write_data   (table_write_data[45:0]),
    .read_data    (dispersion_read_data_lower)
  );

  // ====================================================================
  // Reference state
  // ====================================================================

  logic [4:0]  model_control;
  logic [11:0] model_step;
  logic [31:0] model_staging;
  logic [31:0] model_blocks;
  logic [31:0] model_drops;
  logic [63:0] model_coefficients [2][64];
  logic [45:0] model_dispersion [2][32];
  int          run_set_pulses = 0;
  int          run_set_expected = 0;

  function automatic logic [31:0] byte_merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes);
    logic [31:0] result;
    for (int b = 0; b < 4; b++)
      result[8*b +: 8] = strobes[b] ? data[8*b +: 8] : old[8*b +: 8];
    return result;
  endfunction

  task automatic model_reset_dsp();
    model_control = 5'h18;
    model_step    = 12'h000;
    model_staging = 32'd0;
    model_blocks  = 32'd0;
    model_drops   = 32'd0;
  endtask

  // Expected outcome of one transfer on a clk_dsp side that is not reset
  task automatic model_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, output bit error, output logic [31:0] read_data);
    logic [9:0] a;
    int         s;
    int         k;
    bit         w;
    logic [31:0] merged;

    a         = address[11:2];
    error     = 1'b0;
    read_data = 32'd0;

    if (a[9:3] == 0 && a[2:0] <= 4) begin
      case (a[2:0])
        3'd0: begin
          if (write) begin
            merged = byte_merge({27'd0, model_control}, data, strobes);
            if (merged[0] && !model_control[0])
              run_set_expected++;
            model_control = merged[4:0];
          end else begin
            read_data = {27'd0, model_control};
          end
        end
        3'd1: begin
          if (write) begin
            merged     = byte_merge({20'd0, model_step}, data, strobes);
            model_step = merged[11:0] & 12'hF0F;
          end else begin
            read_data = {20'd0, model_step};
          end
        end
        3'd2: begin
          error = write;
          if (!write)
            read_data = {24'd0, buffer_level, 1'b0, freeze_in_effect_lower, freeze_in_effect_upper, slot_running};
        end
        3'd3: begin
          error = write;
          if (!write)
            read_data = model_blocks;
        end
        default: begin
          error = write;
          if (!write)
            read_data = model_drops;
        end
      endcase
    end else if (a[9:8] == 2'b01) begin
      s = a[7];
      k = a[6:1];
      w = a[0];
      if (!(s ? freeze_in_effect_lower : freeze_in_effect_upper) || (write && strobes != 4'hF))
        error = 1'b1;
      else if (write)
        model_coefficients[s][k][32*w +: 32] = data;
      else
        read_data = model_coefficients[s][k][32*w +: 32];
    end else if (a[9:7] == 3'b100) begin
      s = a[6];
      k = a[5:1];
      w = a[0];
      if (model_control[0] || slot_running || (write && strobes != 4'hF))
        error = 1'b1;
      else if (write && !w)
        model_staging = data;
      else if (write)
        model_dispersion[s][k] = {data[13:0], model_staging};
      else if (!w)
        read_data = model_dispersion[s][k][31:0];
      else
        read_data = {18'd0, model_dispersion[s][k][45:32]};
    end else begin
      error = 1'b1;
    end

    if (error)
      read_data = 32'd0;
  endtask

  always @(posedge clk_dsp)
    if (run_set)
      run_set_pulses++;

  // ====================================================================
  // APB master
  // ====================================================================

  // Driven at the falling pclk edge. Returns done low when presetn cut
  // the transfer off, and hang high after the time-out.
  bit hang = 1'b0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobes, output bit done, output bit error,
                              output logic [31:0] read_data);
    int cycles;
    done      = 1'b0;
    error     = 1'b0;
    read_data = 32'd0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'($urandom());
    pstrb   = write ? strobes : 4'b0000;
    @(negedge pclk);
    penable = 1'b1;
    cycles  = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        @(negedge pclk);
        psel    = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready) begin
        done      = 1'b1;
        error     = pslverr;
        read_data = prdata;
        transfers++;
        return;
      end
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        hang = 1'b1;
        errors++;
        $error("APB transfer to %h hangs", address);
        return;
      end
    end
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // A transfer checked against the reference state
  task automatic checked_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobes);
    bit          done;
    bit          error;
    logic [31:0] read_data;
    bit          expected_error;
    logic [31:0] expected_data;

    apb_transfer(write, address, data, strobes, done, error, read_data);
    model_access(write, address, data, strobes, expected_error, expected_data);
    check(done, $sformatf("transfer to %h not done", address));
    check(error == expected_error, $sformatf("%s %h: pslverr %0d, expected %0d", write ? "write" : "read", address, error, expected_error));
    if (!write)
      check(read_data == expected_data, $sformatf("read %h: %h, expected %h", address, read_data, expected_data));
  endtask

  // ====================================================================
  // Side inputs in clk_dsp
  // ====================================================================

  task automatic pulse_slot_starts(input int count);
    repeat (count) begin
      @(negedge clk_dsp);
      slot_start = 1'b1;
      @(negedge clk_dsp);
      slot_start = 1'b0;
      model_blocks++;
    end
  endtask

  task automatic pulse_drops(input int count);
    repeat (count) begin
      @(negedge clk_dsp);
      block_dropped = 1'b1;
      @(negedge clk_dsp);
      block_dropped = 1'b0;
      model_drops++;
    end
  endtask

  // Inputs held high for count cycles, to carry across counter bytes
  task automatic hold_counter_inputs(input int starts, input int drops);
    @(negedge clk_dsp);
    slot_start    = starts > 0;
    block_dropped = drops > 0;
    for (int n = 1; n <= starts || n <= drops; n++) begin
      @(negedge clk_dsp);
      if (n == starts)
        slot_start = 1'b0;
      if (n == drops)
        block_dropped = 1'b0;
    end
    model_blocks += starts;
    model_drops  += drops;
  endtask

  // ====================================================================
  // Random transfers
  // ====================================================================

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 9);
    case (pick)
      0, 1, 2: return 12'(4 * $urandom_range(0, 4));
      3:       return 12'(4 * $urandom_range(5, 255));
      4, 5:    return 12'h400 + 12'(4 * $urandom_range(0, 127));
      6:       return 12'h600 + 12'(4 * $urandom_range(0, 127));
      7:       return 12'h800 + 12'(4 * $urandom_range(0, 63));
      8:       return 12'h900 + 12'(4 * $urandom_range(0, 63));
      default: return 12'hA00 + 12'(4 * $urandom_range(0, 383));
    endcase
  endfunction

  task automatic random_transfer();
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;

    write   = $urandom_range(0, 1);
    address = random_address() | 12'($urandom_range(0, 3));
    data    = $urandom();
    strobes = ($urandom_range(0, 3) == 0) ? 4'($urandom()) : 4'hF;

    // run is set rarely, so that dispersion accesses are mostly allowed
    if (write && address[11:2] == 10'd0 && $urandom_range(0, 3) != 0)
      data[0] = 1'b0;
    checked_transfer(write, address, data, strobes);
    if ($urandom_range(0, 2) == 0)
      apb_idle();
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic reset_both();
    dsp_rst_n = 1'b0;
    presetn   = 1'b0;
    #(40.0 + 10.0 * $urandom_range(0, 3));
    dsp_rst_n = 1'b1;
    presetn   = 1'b1;
    model_reset_dsp();
    run_set_expected = 0;
    run_set_pulses   = 0;
    repeat (4) @(negedge pclk);
  endtask

  // Monitors of one transfer. seen_after_request: the APB side saw the
  // clk_dsp reset with the request out; seen_open: with the transfer
  // open and no request out; reached: clk_dsp took the request.
  bit monitor_on         = 1'b0;
  bit seen_after_request = 1'b0;
  bit seen_open          = 1'b0;
  bit reached            = 1'b0;
  bit issued             = 1'b0;

  always @(posedge pclk) begin
    if (monitor_on && !pready) begin
      if (!dsp_reset_pclk_n && request)
        seen_after_request = 1'b1;
      if (!dsp_reset_pclk_n && !request && u_apb.access_open)
        seen_open = 1'b1;
      if (request)
        issued = 1'b1;
    end
  end

  always @(posedge clk_dsp)
    if (monitor_on && u_regs.state[1])
      reached = 1'b1;

  task automatic monitor_start();
    seen_after_request = 1'b0;
    seen_open          = 1'b0;
    reached            = 1'b0;
    issued             = 1'b0;
    monitor_on         = 1'b1;
  endtask

  // clk_dsp reset alone in mid-transfer: the transfer must end, with
  // PSLVERR if the APB side saw the reset after the request went out
  task automatic dsp_reset_in_transfer(input int delay_ps, input int length_ps);
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          done;
    bit          error;
    logic [31:0] read_data;
    int          s;
    int          k;
    logic [63:0] old_entry;
    logic [63:0] new_entry;

    write   = $urandom_range(0, 1);
    address = $urandom_range(0, 1) ? 12'h004 : 12'h400 + 12'(4 * $urandom_range(0, 127));
    data    = 32'($urandom());
    s       = address[9];
    k       = address[8:3];
    old_entry = model_coefficients[s][k];

    monitor_start();
    fork
      apb_transfer(write, address, data, 4'hF, done, error, read_data);
      begin
        #(delay_ps * 1ps);
        dsp_rst_n = 1'b0;
        #(length_ps * 1ps);
        dsp_rst_n = 1'b1;
      end
    join
    monitor_on = 1'b0;

    check(done, "transfer cut off by a clk_dsp reset did not end");
    if (seen_after_request)
      check(error, "transfer that saw the clk_dsp reset after its request did not end with PSLVERR");
    if (error && !seen_after_request)
      check(seen_open, "transfer ended with PSLVERR without seeing the clk_dsp reset");
    if (error)
      check(read_data == 32'd0, "PSLVERR with nonzero read data");
    if (seen_after_request)
      cut_by_dsp++;
    if (error && !seen_after_request)
      waited_out++;

    // The registers are back at reset. A coefficient write may have
    // landed before the reset, in both copies or in none.
    model_reset_dsp();
    if (write && address[11:10] == 2'b01) begin
      new_entry = old_entry;
      new_entry[32*address[2] +: 32] = data;
      model_coefficients[s][k] = s ? u_copy_b_lower.u_macro.memory[k] : u_copy_b_upper.u_macro.memory[k];
      check(model_coefficients[s][k] == old_entry || model_coefficients[s][k] == new_entry, "coefficient entry damaged by a clk_dsp reset");
      check(model_coefficients[s][k] == (s ? u_copy_a_lower.u_macro.memory[k] : u_copy_a_upper.u_macro.memory[k]), "copies differ after a clk_dsp reset");
      if (!error)
        check(model_coefficients[s][k] == new_entry, "acknowledged coefficient write lost");
    end
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  bit          done;
  bit          error;
  logic [31:0] read_data;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    dsp_half_ns  = 0.33335 * (1.0 + 0.02 * (int'($urandom_range(0, 100)) - 50) / 50.0);
    apb_phase_ns = 0.001 * $urandom_range(0, 9999);
    $display("seed %0d, clk_dsp half period %.5f ns, pclk phase %.3f ns", seed, dsp_half_ns, apb_phase_ns);

    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 64; k++)
        model_coefficients[s][k] = 64'd0;
      for (int k = 0; k < 32; k++)
        model_dispersion[s][k] = 46'd0;
    end

    reset_both();

    // clear the tables so that the reference holds their contents
    for (int s = 0; s < 2; s++) begin
      for (int k = 0; k < 64; k++) begin
        checked_transfer(1'b1, 12'h400 + 12'(512 * s + 8 * k), 32'd0, 4'hF);
        checked_transfer(1'b1, 12'h404 + 12'(512 * s + 8 * k), 32'd0, 4'hF);
      end
      for (int k = 0; k < 32; k++) begin
        checked_transfer(1'b1, 12'h800 + 12'(256 * s + 8 * k), 32'd0, 4'hF);
        checked_transfer(1'b1, 12'h804 + 12'(256 * s + 8 * k), 32'd0, 4'hF);
      end
    end

    // reset values and directed cases
    checked_transfer(1'b0, 12'h000, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h004, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h008, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h00C, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h010, 32'd0, 4'h0);
    checked_transfer(1'b1, 12'h004, 32'hFFFF_FFFF, 4'b0010);
    checked_transfer(1'b0, 12'h004, 32'd0, 4'h0);
    checked_transfer(1'b1, 12'h008, 32'hFFFF_FFFF, 4'hF);
    checked_transfer(1'b1, 12'h014, 32'hFFFF_FFFF, 4'hF);
    checked_transfer(1'b0, 12'hFFC, 32'd0, 4'h0);

    // coefficient halves land in both copies; copy B is read back
    checked_transfer(1'b1, 12'h408, 32'h1234_5678, 4'hF);
    checked_transfer(1'b1, 12'h40C, 32'h9ABC_DEF0, 4'hF);
    checked_transfer(1'b0, 12'h408, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h40C, 32'd0, 4'h0);
    check(u_copy_a_upper.u_macro.memory[1] == 64'h9ABC_DEF0_1234_5678, "coefficient write missed copy A");
    check(u_copy_b_upper.u_macro.memory[1] == 64'h9ABC_DEF0_1234_5678, "coefficient write missed copy B");
    checked_transfer(1'b1, 12'h7FC, 32'hCAFE_F00D, 4'hF);
    check(u_copy_a_lower.u_macro.memory[63] == 64'hCAFE_F00D_0000_0000, "lower coefficient write missed copy A");
    checked_transfer(1'b1, 12'h408, 32'h0000_0000, 4'h7);
    checked_transfer(1'b0, 12'h408, 32'd0, 4'h0);

    // coefficient access refused while freeze is not in effect
    freeze_in_effect_upper = 1'b0;
    checked_transfer(1'b1, 12'h410, 32'h5555_5555, 4'hF);
    checked_transfer(1'b0, 12'h408, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h608, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h008, 32'd0, 4'h0);
    freeze_in_effect_upper = 1'b1;

    // dispersion entry through the staging register
    checked_transfer(1'b1, 12'h8F8, 32'h8765_4321, 4'hF);
    checked_transfer(1'b1, 12'h8FC, 32'hFFFF_3ABC, 4'hF);
    checked_transfer(1'b0, 12'h8F8, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h8FC, 32'd0, 4'h0);
    check(u_dispersion_upper.u_macro.memory[31] == 46'h3ABC_8765_4321, "dispersion entry not committed");
    checked_transfer(1'b1, 12'h900, 32'h1111_2222, 4'hF);
    checked_transfer(1'b1, 12'h904, 32'h0000_0001, 4'hF);
    checked_transfer(1'b0, 12'h900, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h904, 32'd0, 4'h0);

    // dispersion refused while run is set or a slot runs
    slot_running = 1'b1;
    checked_transfer(1'b1, 12'h900, 32'hAAAA_AAAA, 4'hF);
    checked_transfer(1'b0, 12'h904, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h008, 32'd0, 4'h0);
    slot_running = 1'b0;
    checked_transfer(1'b1, 12'h000, 32'h0000_0007, 4'hF);
    checked_transfer(1'b1, 12'h904, 32'h0000_0002, 4'hF);
    checked_transfer(1'b0, 12'h900, 32'd0, 4'h0);
    checked_transfer(1'b1, 12'h000, 32'h0000_0019, 4'hF);
    checked_transfer(1'b1, 12'h000, 32'h0000_0018, 4'hF);
    checked_transfer(1'b1, 12'h000, 32'h0000_0019, 4'h1);
    checked_transfer(1'b1, 12'h000, 32'h0000_0018, 4'h1);
    checked_transfer(1'b1, 12'h900, 32'h0000_1111, 4'hE);
    checked_transfer(1'b0, 12'h904, 32'd0, 4'h0);

    // status inputs and counters
    buffer_level           = 4'd8;
    freeze_in_effect_lower = 1'b0;
    checked_transfer(1'b0, 12'h008, 32'd0, 4'h0);
    buffer_level           = 4'd5;
    freeze_in_effect_lower = 1'b1;
    pulse_slot_starts(5);
    pulse_drops(3);
    checked_transfer(1'b0, 12'h00C, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h010, 32'd0, 4'h0);
    hold_counter_inputs(250, 65535 - 3);
    checked_transfer(1'b0, 12'h00C, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h010, 32'd0, 4'h0);
    hold_counter_inputs(6, 265);
    checked_transfer(1'b0, 12'h00C, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h010, 32'd0, 4'h0);

    // outputs to the sequencer
    checked_transfer(1'b1, 12'h004, 32'h0000_0A05, 4'hF);
    checked_transfer(1'b1, 12'h000, 32'h0000_000B, 4'hF);
    @(negedge clk_dsp);
    check({freeze_lower, freeze_upper, enable_lower, enable_upper, run} == 5'h0B, "settings do not reach the sequencer outputs");
    check(step_upper == 4'd5 && step_lower == 4'd10, "steps do not reach the sequencer outputs");
    checked_transfer(1'b1, 12'h000, 32'h0000_0018, 4'hF);

    // back-to-back random transfers against the reference
    for (int n = 0; n < random_count; n++) begin
      if ($urandom_range(0, 15) == 0) begin
        freeze_in_effect_upper = $urandom_range(0, 1);
        freeze_in_effect_lower = $urandom_range(0, 1);
        slot_running           = $urandom_range(0, 3) == 0;
        buffer_level           = 4'($urandom_range(0, 8));
      end
      if ($urandom_range(0, 20) == 0)
        pulse_slot_starts($urandom_range(1, 3));
      if ($urandom_range(0, 20) == 0)
        pulse_drops($urandom_range(1, 3));
      random_transfer();
    end
    apb_idle();
    repeat (4) @(negedge clk_dsp);
    check(run_set_pulses == run_set_expected, $sformatf("%0d run_set pulses, expected %0d", run_set_pulses, run_set_expected));

    // ------------------------------------------------------------------
    // A request held high across a clk_dsp reset is not taken
    // ------------------------------------------------------------------

    repeat (10) @(negedge clk_dsp);
    alone_reset = 1'b0;
    repeat (20) @(negedge clk_dsp);
    check(!alone_acknowledge, "request held across the clk_dsp reset was taken");
    alone_request = 1'b0;
    repeat (5) @(negedge clk_dsp);
    alone_request = 1'b1;
    repeat (10) @(negedge clk_dsp);
    check(alone_acknowledge && alone_read_data == 32'h18 && !alone_error, "fresh request after the clk_dsp reset was not answered");
    alone_request = 1'b0;
    repeat (5) @(negedge clk_dsp);
    check(!alone_acknowledge, "acknowledge did not fall with the request");

    // ------------------------------------------------------------------
    // clk_dsp reset alone, at every point of a transfer
    // ------------------------------------------------------------------

    freeze_in_effect_upper = 1'b1;
    freeze_in_effect_lower = 1'b1;
    slot_running           = 1'b0;
    for (int n = 0; n < reset_trials; n++) begin
      dsp_reset_in_transfer($urandom_range(0, 60000), 40000 + $urandom_range(0, 30000));
      if (hang)
        break;

      // a transfer in the first pclk cycle after the reset ends
      checked_transfer(1'b0, 12'h000, 32'd0, 4'h0);
      checked_transfer(1'b0, 12'h00C, 32'd0, 4'h0);
      apb_idle();
    end

    // a transfer that opens while the reset is held ends with PSLVERR
    @(negedge pclk);
    dsp_rst_n = 1'b0;
    repeat (3) @(negedge pclk);
    apb_transfer(1'b1, 12'h000, 32'h1F, 4'hF, done, error, read_data);
    check(done && error, "transfer during a held clk_dsp reset did not end with PSLVERR");
    apb_transfer(1'b0, 12'h000, 32'h0, 4'h0, done, error, read_data);
    check(done && error && read_data == 32'd0, "read during a held clk_dsp reset did not end with PSLVERR");
    apb_idle();
    dsp_rst_n = 1'b1;
    model_reset_dsp();
    checked_transfer(1'b0, 12'h000, 32'd0, 4'h0);

    // ------------------------------------------------------------------
    // pclk reset alone, at every point of a write
    // ------------------------------------------------------------------

    for (int n = 0; n < reset_trials; n++) begin
      logic [31:0] value;
      logic [11:0] actual;
      value = 32'($urandom()) & 32'h0000_0F0F;
      monitor_start();
      fork
        apb_transfer(1'b1, 12'h004, value, 4'hF, done, error, read_data);
        begin
          #($urandom_range(0, 70000) * 1ps);
          presetn = 1'b0;
          #((40000 + $urandom_range(0, 20000)) * 1ps);
          presetn = 1'b1;
        end
      join
      monitor_on = 1'b0;
      actual     = {step_lower, 4'd0, step_upper};

      if (done) begin
        check(!error, "write without a clk_dsp reset ended with PSLVERR");
        model_step = value[11:0];
      end else if (reached) begin
        check(actual == value[11:0], "write that reached clk_dsp before a pclk reset was lost");
        model_step = value[11:0];
        landed_in_cut++;
      end else if (issued) begin
        check(actual == value[11:0] || actual == model_step, "write cut by a pclk reset left another value");
        model_step = actual;
      end else begin
        lost_in_cut++;
      end

      // a transfer in the first pclk cycle after the reset ends
      checked_transfer(1'b0, 12'h004, 32'd0, 4'h0);
      apb_idle();
    end

    // ------------------------------------------------------------------
    // Both resets together, then a full check
    // ------------------------------------------------------------------

    fork
      apb_transfer(1'b1, 12'h000, 32'h0000_0007, 4'hF, done, error, read_data);
      begin
        #($urandom_range(0, 50000) * 1ps);
        reset_both();
      end
    join
    apb_idle();
    model_reset_dsp();
    checked_transfer(1'b0, 12'h000, 32'd0, 4'h0);
    checked_transfer(1'b0, 12'h004, 32'd0, 4'h0);
    for (int n = 0; n < 50; n++)
      random_transfer();
    apb_idle();

    $display("%0d transfers; clk_dsp reset: %0d cut after the request, %0d refused while seen; pclk reset: %0d writes landed, %0d lost",
             transfers, cut_by_dsp, waited_out, landed_in_cut, lost_in_cut);
    if (errors == 0)
      $display("PASS apb_control");
    else
      $display("FAIL apb_control: %0d errors", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(20ms);
    $error("watchdog");
    $finish;
  end

endmodule
