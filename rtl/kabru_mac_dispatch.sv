// MAC dispatch: lane input bus, passes in flight and the lane result queue.
module kabru_mac_dispatch
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          push_valid,
  input  logic [3:0]                    push_entry,
  output logic [ENTRIES-1:0]            queued,

  input  logic [ENTRIES-1:0]            st_data_ready,
  input  logic [ENTRIES-1:0][2:0]       st_opcode,
  input  logic [ENTRIES-1:0][5:0]       st_set,
  input  logic [ENTRIES-1:0][1:0]       st_way,
  input  logic [33:0]                   entry_line [ENTRIES],
  input  logic [255:0]                  mac_key,
  input  logic                          mac_abort,

  output logic                          disp_soon,   // a start may come within two cycles
  output logic                          disp_req,
  output logic [3:0]                    disp_entry,
  input  logic                          disp_slot,
  output logic                          disp_start,
  input  logic [255:0]                  rdata [2],

  output logic                          lane_in_valid,
  output logic [1:0]                    lane_in_beat,
  output logic [255:0]                  lane_in_data,
  input  logic                          lane_in_ready,
  input  logic                          lane_result_valid,
  input  logic [63:0]                   lane_result_mac,

  output logic                          res_valid,
  output result_t                       res,
  input  logic                          res_done,
  input  logic                          res_equal,

  output logic                          retire_valid,
  output logic [3:0]                    retire_entry,
  output logic                          retire_fault,
  output logic                          busy
);

  // DISPATCH QUEUE
  logic [3:0]                           queue [ENTRIES];
  logic [3:0]                           queue_head;
  logic [3:0]                           queue_tail;
  logic [4:0]                           queue_count;
  logic                                 queue_pop;

  always_ff @(posedge clk) begin
    if (rst | mac_abort) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid)
        queue_tail <= queue_tail + 4'd1;
      if (queue_pop)
        queue_head <= queue_head + 4'd1;
      queue_count <= queue_count + {4'b0, push_valid} - {4'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid)
      queue[queue_tail] <= push_entry;
  end

  // The head entry is kept in its own register, so the start decision does not wait for the queue read.
  logic [3:0]                           head;

  always_ff @(posedge clk) begin
    if (queue_pop)
      head <= (queue_count == 5'd1) ? push_entry : queue[queue_head + 4'd1];
    else if (queue_count == 5'd0)
      head <= push_entry;
  end

  // Entries in the queue, kept as flags beside it.
  always_ff @(posedge clk) begin
    if (rst | mac_abort) begin
      queued <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (push_valid & (push_entry == 4'(e)))
          queued[e] <= 1'b1;
        else if (queue_pop & (head == 4'(e)))
          queued[e] <= 1'b0;
      end
    end
  end

  // PASSES IN FLIGHT
  localparam int PASS_BITS = $clog2(PASSES);

  logic [3:0]                           pass [PASSES];
  logic [PASS_BITS-1:0]                 pass_head;
  logic [PASS_BITS-1:0]                 pass_tail;
  logic [PASS_BITS:0]                   pass_count;
  logic [63:0]                          result [PASSES];
  logic [PASS_BITS-1:0]                 result_head;
  logic [PASS_BITS-1:0]                 result_tail;
  logic [PASS_BITS:0]                   result_count;

  // LANE INPUT BUS
  // Starts are paced at the line rate of the lanes: a free-running tick gives one start credit every SPACING
  // cycles, and one credit at most is kept. Starting on every free lane would bunch the lanes into one burst
  // per pass, and the responses and entry frees would follow in bursts. A late start keeps to the tick, so
  // its delay stays with its own lane. The first start after the lanes ran dry sets the tick.
  localparam int LANE_PASS_CYCLES = 66;
  localparam int SPACING          = LANE_PASS_CYCLES / NUM_LANES;
  localparam int SPACING_BITS     = $clog2(SPACING);

  logic [1:0]                           sending;   // beats of the current line still to send
  logic [SPACING_BITS-1:0]              tick;
  logic                                 tick_end;
  logic                                 restart;
  logic                                 credit;

  assign disp_entry = head;
  assign disp_req   = (queue_count != 5'd0) & st_data_ready[head] & (sending == 2'd0) & credit
                    & (pass_count < (PASS_BITS + 1)'(PASSES));
  assign disp_start = disp_slot & lane_in_ready;
  assign queue_pop  = disp_start;

  // The system-cache link holds its ready low ahead of a possible start, so that no write beat takes a line
  // macro in the two cycles that the start reads. A start lost to a beat would cost its lane a cycle for good.
  assign disp_soon  = (queue_count != 5'd0) & st_data_ready[head] & (pass_count < (PASS_BITS + 1)'(PASSES))
                    & (credit | (tick >= SPACING_BITS'(SPACING - 2)));

  assign tick_end = (tick == SPACING_BITS'(SPACING - 1));
  assign restart  = disp_start & (pass_count == '0);

  always_ff @(posedge clk) begin
    if (rst | mac_abort) begin
      tick   <= '0;
      credit <= 1'b1;
    end else begin
      if (restart)
        tick <= SPACING_BITS'(1);
      else if (tick_end)
        tick <= '0;
      else
        tick <= tick + 1'b1;
      credit <= ~restart & ((credit & ~disp_start) | tick_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | mac_abort) begin
      sending       <= '0;
      lane_in_valid <= 1'b0;
    end else begin
      lane_in_valid <= disp_start | (sending != 2'd0);
      if (disp_start)
        sending <= 2'd2;
      else if (sending != 2'd0)
        sending <= sending - 2'd1;
    end
  end

  // Beat 0 is loaded in every idle cycle, not only at a start, so the start decision stays off the bus. The
  // lanes use the bus only on a start and the beats that follow it.
  always_ff @(posedge clk) begin
    if (sending == 2'd0) begin
      lane_in_beat <= 2'd0;
      lane_in_data <= mac_key ^ {222'b0, entry_line[head]};
    end else if (sending == 2'd2) begin
      lane_in_beat <= 2'd1;
      lane_in_data <= rdata[0];
    end else if (sending == 2'd1) begin
      lane_in_beat <= 2'd2;
      lane_in_data <= rdata[1];
    end
  end

  // RESULTS
  logic                                 retire;
  logic [3:0]                           retire_at;

  assign retire    = res_done;
  assign retire_at = pass[pass_head];

  always_ff @(posedge clk) begin
    if (rst | mac_abort) begin
      pass_head    <= '0;
      pass_tail    <= '0;
      pass_count   <= '0;
      result_head  <= '0;
      result_tail  <= '0;
      result_count <= '0;
    end else begin
      if (disp_start)
        pass_tail <= pass_tail + 1'b1;
      if (retire)
        pass_head <= pass_head + 1'b1;
      pass_count <= pass_count + (PASS_BITS + 1)'(disp_start) - (PASS_BITS + 1)'(retire);
      if (lane_result_valid)
        result_tail <= result_tail + 1'b1;
      if (retire)
        result_head <= result_head + 1'b1;
      result_count <= result_count + (PASS_BITS + 1)'(lane_result_valid) - (PASS_BITS + 1)'(retire);
    end
  end

  always_ff @(posedge clk) begin
    if (disp_start)
      pass[pass_tail] <= head;
    if (lane_result_valid)
      result[result_tail] <= lane_result_mac;
  end

  assign res_valid   = (result_count != '0);
  assign res.commit  = (st_opcode[retire_at] != OP_READ);
  assign res.entry   = retire_at;
  assign res.set     = st_set[retire_at];
  assign res.way     = st_way[retire_at];
  assign res.beat    = entry_line[retire_at][2];
  assign res.field   = entry_line[retire_at][1:0];
  assign res.mac     = result[result_head];

  assign retire_valid = retire;
  assign retire_entry = retire_at;
  assign retire_fault = ~res.commit & ~res_equal;

  assign busy = (queue_count != 5'd0) | (pass_count != '0) | (sending != 2'd0);

endmodule
