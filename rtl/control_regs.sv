// ======================================================================
// control_regs.sv    Registers, counters and table access in clk_dsp
// ======================================================================

module control_regs (
  input  logic        clk,
  input  logic        reset,

  // Request from the APB side, held there while request is high
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,

  // Answer, held while acknowledge is high
  output logic        acknowledge,
  output logic [31:0] response_read_data,
  output logic        response_error,

  // Settings to the sequencer; run_set is high in the first cycle of run
  output logic        run,
  output logic        run_set,
  output logic        enable_upper,
  output logic        enable_lower,
  output logic        freeze_upper,
  output logic        freeze_lower,
  output logic [3:0]  step_upper,
  output logic [3:0]  step_lower,

  // State of the datapath
  input  logic        slot_running,
  input  logic        slot_start,
  input  logic        freeze_in_effect_upper,
  input  logic        freeze_in_effect_lower,
  input  logic [3:0]  buffer_level,
  input  logic        block_dropped,

  // Table port, one strobe per memory pair: [0] upper, [1] lower. A
  // coefficient write goes to copy A and copy B, a read to copy B.
  output logic [1:0]  coefficient_table_write,
  output logic [1:0]  coefficient_table_read,
  output logic [1:0]  dispersion_table_write,
  output logic [1:0]  dispersion_table_read,
  output logic [5:0]  table_entry,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask,
  input  logic [63:0] coefficient_read_data_upper,
  input  logic [63:0] coefficient_read_data_lower,
  input  logic [45:0] dispersion_read_data_upper,
  input  logic [45:0] dispersion_read_data_lower
);

  // ====================================================================
  // Handshake
  // ====================================================================

  // One-hot states: the request is taken, decoded, carried out, and
  // held answered until the request falls.
  localparam int IDLE    = 0;
  localparam int DECODE  = 1;
  localparam int EXECUTE = 2;
  localparam int TABLE   = 3;
  localparam int WAIT    = 4;
  localparam int READ    = 5;
  localparam int RELEASE = 6;

  localparam logic [6:0] STATE_IDLE    = 7'b0000001;
  localparam logic [6:0] STATE_DECODE  = 7'b0000010;
  localparam logic [6:0] STATE_EXECUTE = 7'b0000100;
  localparam logic [6:0] STATE_TABLE   = 7'b0001000;
  localparam logic [6:0] STATE_WAIT    = 7'b0010000;
  localparam logic [6:0] STATE_READ    = 7'b0100000;
  localparam logic [6:0] STATE_RELEASE = 7'b1000000;

  logic       request_sync;
  logic [6:0] state;

  synchronizer u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Request fields, taken once the synchronized request is seen
  logic [9:0]  address;
  logic        write;
  logic [31:0] write_data;
  logic [3:0]  strobe;

  always_ff @(posedge clk) begin
    if (state[IDLE] && request_sync) begin
      address    <= request_address;
      write      <= request_write;
      write_data <= request_write_data;
      strobe     <= request_strobe;
    end
  end

  // ====================================================================
  // Address decode
  // ====================================================================

  logic        register_space;
  logic        coefficient_space;
  logic        dispersion_space;
  logic        sideband;
  logic        table_allowed;
  logic        refused;
  logic [31:0] register_value;
  logic [31:0] status;
  logic [31:0] block_count;
  logic [31:0] drop_count;
  logic [31:0] staging;

  assign register_space    = address[9:3] == 7'd0 && address[2:0] <= 3'd4;
  assign coefficient_space = address[9:8] == 2'b01;
  assign dispersion_space  = address[9:7] == 3'b100;
  assign sideband          = coefficient_space ? address[7] : address[6];

  always_comb begin
    if (coefficient_space)
      table_allowed = sideband ? freeze_in_effect_lower : freeze_in_effect_upper;
    else
      table_allowed = !run && !slot_running;
  end

  always_comb begin
    if (register_space)
      refused = write && address[2:0] >= 3'd2;
    else if (coefficient_space || dispersion_space)
      refused = !table_allowed || (write && strobe != 4'b1111);
    else
      refused = 1'b1;
  end

  assign status = {24'd0, buffer_level, 1'b0, freeze_in_effect_lower, freeze_in_effect_upper, slot_running};

  always_comb begin
    case (address[2:0])
      3'd0:    register_value = {27'd0, freeze_lower, freeze_upper, enable_lower, enable_upper, run};
      3'd1:    register_value = {20'd0, step_lower, 4'd0, step_upper};
      3'd2:    register_value = status;
      3'd3:    register_value = block_count;
      default: register_value = drop_count;
    endcase
  end

  // Decoded request
  logic decoded_refused;
  logic decoded_control;
  logic decoded_step;
  logic decoded_staging;
  logic decoded_coefficient;
  logic decoded_dispersion;
  logic decoded_sideband;
  logic decoded_word;

  // Only the refusal, which rests on the state of the datapath, is taken
  // at one moment. The rest follows the request fields, which hold.
  always_ff @(posedge clk) begin
    if (state[DECODE])
      decoded_refused <= refused;
  end

  always_ff @(posedge clk) begin
    decoded_control     <= register_space && address[2:0] == 3'd0;
    decoded_step        <= register_space && address[2:0] == 3'd1;
    decoded_staging     <= dispersion_space && write && !address[0];
    decoded_coefficient <= coefficient_space;
    decoded_dispersion  <= dispersion_space && !(write && !address[0]);
    decoded_sideband    <= sideband;
    decoded_word        <= address[0];
  end

  // ====================================================================
  // Registers and counters
  // ====================================================================

  logic        write_control;
  logic        write_step;

  assign write_control = state[EXECUTE] && decoded_control && write;
  assign write_step    = state[EXECUTE] && decoded_step && write;

  // CONTROL and STEP honour the strobe of the byte that holds each field
  always_ff @(posedge clk) begin
    if (reset) begin
      run          <= 1'b0;
      run_set      <= 1'b0;
      enable_upper <= 1'b0;
      enable_lower <= 1'b0;
      freeze_upper <= 1'b1;
      freeze_lower <= 1'b1;
      step_upper   <= 4'd0;
      step_lower   <= 4'd0;
    end else begin
      run_set <= write_control && strobe[0] && write_data[0] && !run;
      if (write_control && strobe[0]) begin
        run          <= write_data[0];
        enable_upper <= write_data[1];
        enable_lower <= write_data[2];
        freeze_upper <= write_data[3];
        freeze_lower <= write_data[4];
      end
      if (write_step && strobe[0])
        step_upper <= write_data[3:0];
      if (write_step && strobe[1])
        step_lower <= write_data[11:8];
    end
  end

  // Each byte of a counter steps when the bytes below it are all ones,
  // from flags set a cycle ahead, so that no 32-bit carry chain sits in
  // one cycle.
  logic [2:0] block_carry;
  logic [2:0] drop_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= 32'd0;
      block_carry <= 3'd0;
    end else begin
      if (slot_start)
        block_count[7:0] <= block_count[7:0] + 8'd1;
      if (slot_start && block_carry[0])
        block_count[15:8] <= block_count[15:8] + 8'd1;
      if (slot_start && block_carry[1])
        block_count[23:16] <= block_count[23:16] + 8'd1;
      if (slot_start && block_carry[2])
        block_count[31:24] <= block_count[31:24] + 8'd1;
      block_carry[0] <= slot_start ? block_count[7:0] == 8'hFE : block_count[7:0] == 8'hFF;
      block_carry[1] <= slot_start ? block_count[15:0] == 16'hFFFE : block_count[15:0] == 16'hFFFF;
      block_carry[2] <= slot_start ? block_count[23:0] == 24'hFF_FFFE : block_count[23:0] == 24'hFF_FFFF;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 32'd0;
      drop_carry <= 3'd0;
    end else begin
      if (block_dropped)
        drop_count[7:0] <= drop_count[7:0] + 8'd1;
      if (block_dropped && drop_carry[0])
        drop_count[15:8] <= drop_count[15:8] + 8'd1;
      if (block_dropped && drop_carry[1])
        drop_count[23:16] <= drop_count[23:16] + 8'd1;
      if (block_dropped && drop_carry[2])
        drop_count[31:24] <= drop_count[31:24] + 8'd1;
      drop_carry[0] <= block_dropped ? drop_count[7:0] == 8'hFE : drop_count[7:0] == 8'hFF;
      drop_carry[1] <= block_dropped ? drop_count[15:0] == 16'hFFFE : drop_count[15:0] == 16'hFFFF;
      drop_carry[2] <= block_dropped ? drop_count[23:0] == 24'hFF_FFFE : drop_count[23:0] == 24'hFF_FFFF;
    end
  end

  // Word 0 of a dispersion entry waits here for word 1
  always_ff @(posedge clk) begin
    if (reset)
      staging <= 32'd0;
    else if (state[EXECUTE] && decoded_staging && !decoded_refused)
      staging <= write_data;
  end

  // ====================================================================
  // Table access and answer
  // ====================================================================

  // Every request is answered within seven cycles, well inside the
  // minimum reset length, so no answer to a request from before a pclk
  // reset can arrive after it.
  logic        table_access;
  logic [63:0] table_read_data;
  logic [31:0] table_word;

  assign table_access = !decoded_refused && (decoded_coefficient || decoded_dispersion);

  always_comb begin
    case ({decoded_dispersion, decoded_sideband})
      2'b00:   table_read_data = coefficient_read_data_upper;
      2'b01:   table_read_data = coefficient_read_data_lower;
      2'b10:   table_read_data = {18'd0, dispersion_read_data_upper};
      default: table_read_data = {18'd0, dispersion_read_data_lower};
    endcase
  end

  assign table_word = decoded_word ? table_read_data[63:32] : table_read_data[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      state                   <= STATE_RELEASE;
      acknowledge             <= 1'b0;
      coefficient_table_write <= 2'b00;
      coefficient_table_read  <= 2'b00;
      dispersion_table_write  <= 2'b00;
      dispersion_table_read   <= 2'b00;
    end else begin
      coefficient_table_write <= 2'b00;
      coefficient_table_read  <= 2'b00;
      dispersion_table_write  <= 2'b00;
      dispersion_table_read   <= 2'b00;

      if (state[IDLE] && request_sync)
        state <= STATE_DECODE;

      if (state[DECODE])
        state <= STATE_EXECUTE;

      if (state[EXECUTE]) begin
        if (!table_access) begin
          acknowledge <= 1'b1;
          state       <= STATE_RELEASE;
        end else if (decoded_coefficient) begin
          coefficient_table_write[decoded_sideband] <= write;
          coefficient_table_read[decoded_sideband]  <= !write;
          state                                     <= STATE_TABLE;
        end else begin
          dispersion_table_write[decoded_sideband] <= write;
          dispersion_table_read[decoded_sideband]  <= !write;
          state                                    <= STATE_TABLE;
        end
      end

      // The strobe is at the memory; a write is done with this edge
      if (state[TABLE]) begin
        if (write) begin
          acknowledge <= 1'b1;
          state       <= STATE_RELEASE;
        end else begin
          state <= STATE_WAIT;
        end
      end

      // The memory output register takes the word
      if (state[WAIT])
        state <= STATE_READ;

      if (state[READ]) begin
        acknowledge <= 1'b1;
        state       <= STATE_RELEASE;
      end

      // After reset this also waits for the request to be seen low
      if (state[RELEASE] && !request_sync) begin
        acknowledge <= 1'b0;
        state       <= STATE_IDLE;
      end
    end
  end

  // Answer, loaded only with the edge that raises acknowledge and held
  // after it, through a reset too. A clk_dsp reset can drop acknowledge
  // before the APB side has seen it high, and the answer must not change
  // under that late view. Only a table read loads the table word; every
  // other request loads register_read, which is zero but for a register read.
  logic [31:0] register_read;
  logic        response_load;

  always_ff @(posedge clk) begin
    register_read <= (register_space && !write) ? register_value : 32'd0;
  end

  assign response_load = !reset && ((state[EXECUTE] && !table_access) || (state[TABLE] && write) || state[READ]);

  always_ff @(posedge clk) begin
    if (response_load) begin
      response_error     <= decoded_refused;
      response_read_data <= state[READ] ? table_word : register_read;
    end
  end

  // Table entry and write word follow the request fields, so they are
  // steady from the decode on. The dispersion memories have no write mask.
  always_ff @(posedge clk) begin
    if (coefficient_space) begin
      table_entry      <= address[6:1];
      table_write_data <= {write_data, write_data};
      table_write_mask <= address[0] ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
    end else begin
      table_entry      <= {1'b0, address[5:1]};
      table_write_data <= {18'd0, write_data[13:0], staging};
    end
  end

endmodule
