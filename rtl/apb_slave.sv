// ======================================================================
// apb_slave.sv    APB4 slave, pclk side of the handshake
// ======================================================================

module apb_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        dsp_in_reset,

  // APB4, registered at the pins; paddr[1:0] and pprot are not used
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Request to clk_dsp, held while request is high
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,

  // Answer from clk_dsp, held there while acknowledge is high
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  // ====================================================================
  // Pin registers
  // ====================================================================

  logic        select_pin;
  logic        enable_pin;
  logic        write_pin;
  logic [9:0]  address_pin;
  logic [31:0] write_data_pin;
  logic [3:0]  strobe_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_pin <= 1'b0;
      enable_pin <= 1'b0;
    end else begin
      select_pin <= psel;
      enable_pin <= penable;
    end
  end

  always_ff @(posedge clk) begin
    write_pin      <= pwrite;
    address_pin    <= paddr;
    write_data_pin <= pwdata;
    strobe_pin     <= pstrb;
  end

  // ====================================================================
  // Handshake
  // ====================================================================

  logic acknowledge_sync;

  synchronizer u_ack_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The pin registers still show the access phase of a finished transfer
  // for two cycles after pready, so finished masks it until a setup phase
  // or an idle cycle is seen. An access phase seen without its setup
  // phase (just after reset) still opens a transfer.
  logic       finished;
  logic       access_open;
  logic       answer_error;
  logic       issue;
  logic [1:0] reset_wait;

  assign access_open  = select_pin & ~(finished & enable_pin);
  assign answer_error = dsp_in_reset | response_error;
  assign issue        = !request && access_open && !dsp_in_reset && !acknowledge_sync;

  // A clk_dsp reset seen after the request went out ends the transfer at
  // once. One seen before waits three cycles first: the synchronizer
  // shows the end of a reset up to three cycles late, and a transfer that
  // starts just after the reset must complete normally.
  always_ff @(posedge clk) begin
    if (reset) begin
      request    <= 1'b0;
      finished   <= 1'b0;
      reset_wait <= 2'd0;
      pready     <= 1'b0;
      pslverr    <= 1'b0;
      prdata     <= 32'd0;
    end else begin
      pready  <= 1'b0;
      pslverr <= 1'b0;

      if (!select_pin || !enable_pin)
        finished <= 1'b0;

      if (!access_open || request || !dsp_in_reset)
        reset_wait <= 2'd0;
      else if (reset_wait != 2'd3)
        reset_wait <= reset_wait + 2'd1;

      if (request) begin
        if (dsp_in_reset || acknowledge_sync) begin
          request  <= 1'b0;
          finished <= 1'b1;
          pready   <= 1'b1;
          pslverr  <= answer_error;
          prdata   <= answer_error ? 32'd0 : response_read_data;
        end
      end else if (access_open && dsp_in_reset && reset_wait == 2'd3) begin
        finished <= 1'b1;
        pready   <= 1'b1;
        pslverr  <= 1'b1;
        prdata   <= 32'd0;
      end else if (issue) begin
        request <= 1'b1;
      end
    end
  end

  // Answer steady from the acknowledge to the edge that takes it. The check
  // starts once the slave has been held in reset, because from an all-ones
  // or random start the synchronizer hides presetn for up to two clocks while
  // request and acknowledge_sync can read high. The start is marked by a
  // pattern, which a random first value matches once in 65,536 starts.
  localparam logic [15:0] ANSWER_ARMED = 16'hA5C3;

  logic [15:0] answer_armed = '0;

  always_ff @(posedge clk) begin
    if (reset)
      answer_armed <= ANSWER_ARMED;
  end

  always @(posedge clk) begin
    if (!reset && answer_armed == ANSWER_ARMED && request && acknowledge_sync && !dsp_in_reset)
      answer_held: assert (response_read_data == $past(response_read_data) && response_error == $past(response_error));
  end

  // Request fields, loaded as the request rises
  always_ff @(posedge clk) begin
    if (issue) begin
      request_address    <= address_pin;
      request_write      <= write_pin;
      request_write_data <= write_data_pin;
      request_strobe     <= strobe_pin;
    end
  end

endmodule
