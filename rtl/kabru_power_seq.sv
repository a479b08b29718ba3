// Power sequencer for the switched lane domain, with a four-phase handshake to the PMIC.
module kabru_power_seq
  import kabru_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  // REGISTER FILE CONTROLS
  input  logic        mac_on,
  input  logic [15:0] pwr_timeout,
  input  logic        fault_clear,      // write-one-to-clear, one clk cycle

  // PMIC
  input  logic        pwr_mac_ack,      // asynchronous
  output logic        pwr_mac_req,

  // LANES AND CLAMPS
  input  logic        lane_idle,
  output logic        clamp_en_n,       // 0 clamps every lane output
  output logic        lane_clk_en,
  output logic        lane_rst_n,

  // CORE
  input  logic        mac_busy,
  output logic        lanes_powered,
  output logic        mac_refuse,
  output logic        mac_abort,

  // STATUS
  output pwr_state_e  state,
  output logic        fault,
  output logic        ack
);

  localparam logic [15:0] CLOCK_ON_CYCLES = 16'd8;
  localparam logic [15:0] RELEASE_CYCLES  = 16'd4;
  localparam logic [15:0] DRAIN_CYCLES    = 16'd4;

  pwr_state_e  state_q;
  pwr_state_e  state_next;
  logic [15:0] count_q;
  logic [15:0] count_next;
  logic        ack_sync;
  logic        ack_lost;
  logic        timeout_fault;
  logic        retry_block_q;
  logic        fault_q;
  logic        req_q;
  logic        clamp_q;
  logic        lane_clk_en_q;
  logic        lane_rst_n_q;
  logic        powered_q;
  logic        abort_q;

  // ACKNOWLEDGE SYNCHRONIZER
  kabru_sync u_ack_sync (
    .clk      (clk),
    .data_in  (pwr_mac_ack),
    .data_out (ack_sync)
  );

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    count_next = 16'd0;
    ack_lost = 1'b0;
    timeout_fault = 1'b0;
    case (state_q)
      PWR_OFF: begin
        if (mac_on && !retry_block_q)
          state_next = PWR_WAIT_ACK_LOW;
      end
      PWR_WAIT_ACK_LOW: begin
        if (!mac_on)
          state_next = PWR_OFF;
        else if (!ack_sync)
          state_next = PWR_WAIT_ACK_HIGH;
      end
      PWR_WAIT_ACK_HIGH: begin
        // PWR_TIMEOUT can be lowered below the count while the wait runs
        count_next = count_q + 16'd1;
        if (ack_sync) begin
          state_next = PWR_CLOCK_ON;
        end else if (count_q >= pwr_timeout) begin
          state_next = PWR_OFF;
          timeout_fault = 1'b1;
        end
      end
      PWR_CLOCK_ON: begin
        count_next = count_q + 16'd1;
        if (!ack_sync) begin
          state_next = PWR_WAIT_ACK_FALL;
          ack_lost = 1'b1;
        end else if (count_next == CLOCK_ON_CYCLES) begin
          state_next = PWR_RELEASE;
        end
      end
      PWR_RELEASE: begin
        count_next = count_q + 16'd1;
        if (!ack_sync) begin
          state_next = PWR_WAIT_ACK_FALL;
          ack_lost = 1'b1;
        end else if (count_next == RELEASE_CYCLES) begin
          state_next = PWR_ON;
        end
      end
      PWR_ON: begin
        if (!ack_sync) begin
          state_next = PWR_WAIT_ACK_FALL;
          ack_lost = 1'b1;
        end else if (!mac_on) begin
          state_next = PWR_DRAIN;
        end
      end
      // A MAC request accepted in the last cycles of ON may not show in mac_busy yet, so the drain
      // waits a few cycles before it trusts mac_busy.
      PWR_DRAIN: begin
        count_next = count_q == DRAIN_CYCLES ? count_q : count_q + 16'd1;
        if (!ack_sync) begin
          state_next = PWR_WAIT_ACK_FALL;
          ack_lost = 1'b1;
        end else if (count_q == DRAIN_CYCLES && !mac_busy && lane_idle) begin
          state_next = PWR_WAIT_ACK_FALL;
        end
      end
      PWR_WAIT_ACK_FALL: begin
        if (!ack_sync)
          state_next = PWR_OFF;
      end
    endcase
    if (state_next != state_q)
      count_next = 16'd0;
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= PWR_OFF;
      count_q <= 16'd0;
    end else begin
      state_q <= state_next;
      count_q <= count_next;
    end
  end

  // LANE CONTROLS
  logic lane_rst_n_next;

  assign lane_rst_n_next = state_next == PWR_RELEASE || state_next == PWR_ON || state_next == PWR_DRAIN;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q         <= 1'b0;
      clamp_q       <= 1'b1;
      lane_clk_en_q <= 1'b0;
      lane_rst_n_q  <= 1'b0;
      powered_q     <= 1'b0;
      abort_q       <= 1'b0;
    end else begin
      req_q         <= state_next != PWR_OFF && state_next != PWR_WAIT_ACK_LOW && state_next != PWR_WAIT_ACK_FALL;
      clamp_q       <= state_next != PWR_ON && state_next != PWR_DRAIN;
      lane_clk_en_q <= state_next == PWR_CLOCK_ON || lane_rst_n_next;
      lane_rst_n_q  <= lane_rst_n_next;
      powered_q     <= state_next == PWR_ON;
      abort_q       <= ack_lost;
    end
  end

  // FAULT
  // After a fault the sequencer stays off until MAC_ON has been seen low, to avoid cycling the PMIC.
  always_ff @(posedge clk) begin
    if (rst)
      fault_q <= 1'b0;
    else if (ack_lost || timeout_fault)
      fault_q <= 1'b1;
    else if (fault_clear)
      fault_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      retry_block_q <= 1'b0;
    else if (ack_lost || timeout_fault)
      retry_block_q <= 1'b1;
    else if (!mac_on)
      retry_block_q <= 1'b0;
  end

  // OUTPUTS
  // Scan mode holds the clamps open and the PMIC request high, so shifting never cuts a lane chain.
  assign pwr_mac_req = req_q | scan_mode;
  assign clamp_en_n = ~clamp_q | scan_mode;
  assign lane_clk_en = lane_clk_en_q;
  assign lane_rst_n = lane_rst_n_q;
  assign lanes_powered = powered_q;
  assign mac_refuse = ~powered_q;
  assign mac_abort = abort_q;
  assign state = state_q;
  assign fault = fault_q;
  assign ack = ack_sync;

endmodule
