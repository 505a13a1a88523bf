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

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_DECODE  = 3'd1;
  localparam logic [2:0] STATE_TABLE   = 3'd2;
  localparam logic [2:0] STATE_WAIT    = 3'd3;
  localparam logic [2:0] STATE_READ    = 3'd4;
  localparam logic [2:0] STATE_RELEASE = 3'd5;

  logic       request_sync;
  logic [2:0] state;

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
    if (state == STATE_IDLE && request_sync) begin
      address    <= request_address;
      write      <= request_write;
      write_data <= request_write_data;
      strobe     <= request_strobe;
    end
  end

  // ====================================================================
  // Address decode
  // ====================================================================

  logic       register_space;
  logic       coefficient_space;
  logic       dispersion_space;
  logic       sideband;
  logic       word;
  logic       full_strobe;
  logic       table_allowed;
  logic       refused;
  logic       write_control;
  logic       write_step;
  logic [31:0] register_value;
  logic [31:0] status;

  assign register_space    = address[9:3] == 7'd0 && address[2:0] <= 3'd4;
  assign coefficient_space = address[9:8] == 2'b01;
  assign dispersion_space  = address[9:7] == 3'b100;
  assign sideband          = coefficient_space ? address[7] : address[6];
  assign word              = address[0];
  assign full_strobe       = strobe == 4'b1111;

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
      refused = !table_allowed || (write && !full_strobe);
    else
      refused = 1'b1;
  end

  assign write_control = state == STATE_DECODE && register_space && write && address[2:0] == 3'd0;
  assign write_step    = state == STATE_DECODE && register_space && write && address[2:0] == 3'd1;

  assign status = {24'd0, buffer_level, 1'b0, freeze_in_effect_lower, freeze_in_effect_upper, slot_running};

  // ====================================================================
  // Registers and counters
  // ====================================================================

  logic [31:0] block_count;
  logic [31:0] drop_count;
  logic [31:0] staging;

  always_comb begin
    case (address[2:0])
      3'd0:    register_value = {27'd0, freeze_lower, freeze_upper, enable_lower, enable_upper, run};
      3'd1:    register_value = {20'd0, step_lower, 4'd0, step_upper};
      3'd2:    register_value = status;
      3'd3:    register_value = block_count;
      default: register_value = drop_count;
    endcase
  end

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

  always_ff @(posedge clk) begin
    if (reset) begin
      block_count <= 32'd0;
      drop_count  <= 32'd0;
    end else begin
      if (slot_start)
        block_count <= block_count + 32'd1;
      if (block_dropped)
        drop_count <= drop_count + 32'd1;
    end
  end

  // Word 0 of a dispersion entry waits here for word 1
  always_ff @(posedge clk) begin
    if (reset)
      staging <= 32'd0;
    else if (state == STATE_DECODE && dispersion_space && write && !word && !refused)
      staging <= write_data;
  end

  // ====================================================================
  // Table access and answer
  // ====================================================================

  // Every request is answered within six cycles, well inside the
  // minimum reset length, so no answer to a request from before a pclk
  // reset can arrive after it.
  logic [63:0] table_read_data;
  logic [31:0] table_word;

  always_comb begin
    case ({dispersion_space, sideband})
      2'b00:   table_read_data = coefficient_read_data_upper;
      2'b01:   table_read_data = coefficient_read_data_lower;
      2'b10:   table_read_data = {18'd0, dispersion_read_data_upper};
      default: table_read_data = {18'd0, dispersion_read_data_lower};
    endcase
  end

  assign table_word = word ? table_read_data[63:32] : table_read_data[31:0];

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

      case (state)
        STATE_IDLE: begin
          if (request_sync)
            state <= STATE_DECODE;
        end

        STATE_DECODE: begin
          if (refused || register_space || (dispersion_space && write && !word)) begin
            acknowledge <= 1'b1;
            state       <= STATE_RELEASE;
          end else if (coefficient_space) begin
            coefficient_table_write[sideband] <= write;
            coefficient_table_read[sideband]  <= !write;
            state                             <= STATE_TABLE;
          end else begin
            dispersion_table_write[sideband] <= write;
            dispersion_table_read[sideband]  <= !write;
            state                            <= STATE_TABLE;
          end
        end

        // The strobe is at the memory; a write is done with this edge
        STATE_TABLE: begin
          if (write) begin
            acknowledge <= 1'b1;
            state       <= STATE_RELEASE;
          end else begin
            state <= STATE_WAIT;
          end
        end

        // The memory output register takes the word
        STATE_WAIT: begin
          state <= STATE_READ;
        end

        STATE_READ: begin
          acknowledge <= 1'b1;
          state       <= STATE_RELEASE;
        end

        // After reset this also waits for the request to be seen low
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer, held from the rise of acknowledge until the next request
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE && (refused || register_space || (dispersion_space && write && !word))) begin
      response_error     <= refused;
      response_read_data <= (refused || write) ? 32'd0 : register_value;
    end else if (state == STATE_TABLE && write) begin
      response_error     <= 1'b0;
      response_read_data <= 32'd0;
    end else if (state == STATE_READ) begin
      response_error     <= 1'b0;
      response_read_data <= table_word;
    end
  end

  // Table entry and write word, set with the strobe and held after it.
  // The dispersion memories have no write mask.
  always_ff @(posedge clk) begin
    if (state == STATE_DECODE) begin
      if (coefficient_space) begin
        table_entry      <= address[6:1];
        table_write_data <= {write_data, write_data};
        table_write_mask <= word ? {32'hFFFF_FFFF, 32'd0} : {32'd0, 32'hFFFF_FFFF};
      end else begin
        table_entry      <= {1'b0, address[5:1]};
        table_write_data <= {18'd0, write_data[13:0], staging};
      end
    end
  end

endmodule
