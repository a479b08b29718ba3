// System-cache link: pin registers, two-beat request assembly, request queue and response registers.
module kabru_sc_link
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   sc_req_valid,
  output logic                   sc_req_ready,
  input  logic [2:0]             sc_req_opcode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]            sc_req_addr,     // bits 5:0 ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]             sc_req_tag,
  input  logic [255:0]           sc_req_data,
  input  logic [31:0]            sc_req_strb,
  output logic                   sc_rsp_valid,
  input  logic                   sc_rsp_ready,
  output logic [255:0]           sc_rsp_data,
  output logic                   sc_rsp_last,
  output logic [1:0]             sc_rsp_status,

  input  logic                   alloc_one,
  input  logic                   alloc_two,
  output logic                   alloc_reserve,
  input  logic                   stream_open,
  input  logic [3:0]             alloc_entry,
  output logic                   alloc_valid,
  output logic [2:0]             alloc_opcode,
  output logic [33:0]            alloc_line,
  output logic [3:0]             alloc_ptr_tag,

  output logic                   beat_valid,
  output logic                   beat_index,
  output logic [3:0]             beat_entry,
  output logic [255:0]           beat_data,
  output logic [31:0]            beat_strb,
  output logic                   write_quiet,
  input  logic                   disp_soon,
  input  logic                   result_hold,
  input  logic                   lookup_open,
  input  logic                   write_soon,
  input  logic                   key_stale,
  output logic                   beat_open,

  output logic                   q_valid,
  output request_t               q_req,
  input  logic                   q_take,

  output logic                   rsp_space,
  input  logic                   rsp_push,
  input  logic [255:0]           rsp_data,
  input  logic                   rsp_last,
  input  logic [1:0]             rsp_status
);

  localparam int QUEUE = 4;

  // REQUEST PIN REGISTERS
  logic                          pin_valid;
  logic [2:0]                    pin_opcode;
  logic [33:0]                   pin_line;
  logic [3:0]                    pin_tag;
  logic [255:0]                  pin_data;
  logic [31:0]                   pin_strb;
  logic                          ready_q;

  always_ff @(posedge clk) begin
    if (rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= sc_req_valid & ready_q;
  end

  always_ff @(posedge clk) begin
    if (sc_req_valid & ready_q) begin
      pin_opcode <= sc_req_opcode;
      pin_line   <= sc_req_addr[39:6];
      pin_tag    <= sc_req_tag;
      pin_data   <= sc_req_data;
      pin_strb   <= sc_req_strb;
    end
  end

  assign sc_req_ready = ready_q;

  // TWO-BEAT ASSEMBLY
  logic                          half;       // first beat of a write taken, second beat due
  logic [2:0]                    hold_opcode;
  logic [33:0]                   hold_line;
  logic [3:0]                    hold_tag;
  logic [3:0]                    hold_entry;
  logic [1:0]                    hold_touched;
  logic                          hold_full;
  logic                          two_beat;
  logic                          first;
  logic                          half_next;
  logic                          complete;
  request_t                      pin_req;

  assign two_beat  = (pin_opcode == OP_WRITE) | (pin_opcode == OP_WRITE_TAG);
  assign first     = pin_valid & ~half;
  assign half_next = pin_valid ? (~half & two_beat) : half;
  assign complete  = pin_valid & (half | ~two_beat);

  always_ff @(posedge clk) begin
    if (rst)
      half <= 1'b0;
    else
      half <= half_next;
  end

  always_ff @(posedge clk) begin
    if (first & two_beat) begin
      hold_opcode  <= pin_opcode;
      hold_line    <= pin_line;
      hold_tag     <= pin_tag;
      hold_entry   <= alloc_entry;
      hold_touched <= {|pin_strb[31:16], |pin_strb[15:0]};
      hold_full    <= &pin_strb;
    end
  end

  assign alloc_valid   = first;
  assign alloc_opcode  = pin_opcode;
  assign alloc_line    = pin_line;
  assign alloc_ptr_tag = pin_tag;

  assign beat_valid  = pin_valid & (half | two_beat);
  assign beat_index  = half;
  assign beat_entry  = half ? hold_entry : alloc_entry;
  assign beat_data   = pin_data;
  assign beat_strb   = pin_strb;
  // A second beat can reach the pin register at the next edge only while ready is high.
  assign write_quiet = ~(half_next & ready_q);

  // A beat at the pin register, or a write whose second beat is still due, keeps the key copy as it is.
  assign beat_open   = pin_valid | half;

  always_comb begin
    pin_req = '0;
    if (half) begin
      pin_req.opcode  = hold_opcode;
      pin_req.line    = hold_line;
      pin_req.ptr_tag = hold_tag;
      pin_req.touched = {|pin_strb[31:16], |pin_strb[15:0], hold_touched};
      pin_req.full    = hold_full & (&pin_strb);
      pin_req.entry   = hold_entry;
    end else begin
      pin_req.opcode  = pin_opcode;
      pin_req.line    = pin_line;
      pin_req.ptr_tag = pin_tag;
      pin_req.entry   = alloc_entry;
      pin_req.colors  = pin_data[15:0];
      if (pin_opcode == OP_READ)
        pin_req.touched = 4'hf;
      else if (pin_opcode == OP_TAG_WRITE)
        pin_req.touched = pin_strb[3:0];
    end
  end

  // REQUEST QUEUE
  // A complete request goes straight to region match when the queue is empty and the lookup takes it.
  request_t                      queue [QUEUE];
  logic [1:0]                    queue_head;
  logic [1:0]                    queue_tail;
  logic [2:0]                    queue_count;
  logic                          queue_empty;
  logic                          push;
  logic                          pop;
  logic [2:0]                    count_next;

  assign queue_empty = (queue_count == 3'd0);
  assign q_valid     = ~queue_empty | complete;
  assign q_req       = queue_empty ? pin_req : queue[queue_head];
  assign push        = complete & ~(queue_empty & q_take);
  assign pop         = q_take & ~queue_empty;
  assign count_next  = queue_count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 2'd1;
      if (pop)
        queue_head <= queue_head + 2'd1;
      queue_count <= count_next;
    end
  end

  // The tail entry is written for every complete request, pushed or not, so that the write enables do not
  // wait for the lookup's take. The tail entry is free whenever a request completes.
  always_ff @(posedge clk) begin
    if (complete)
      queue[queue_tail] <= pin_req;
  end

  // Ready is registered, so it leaves room for one more beat taken before it falls. A first beat taken at
  // this edge takes its entry at the next, so one free entry is enough only when no first beat comes now.
  // While a tag-only read is out, one more entry is left for its data, which must not wait behind the link.
  // A request is taken only when the lookup can start it in its cycle 0, so the request queue holds only
  // the request taken at the edge before ready falls.
  // A request completed at this edge can wait once in cycle 1 for a row write at the edge after next,
  // and a request taken at the edge after this one could then miss its six-edge verdict behind it.
  logic                          incoming;
  logic                          incoming_last;
  logic                          second_slot;

  assign alloc_reserve = ready_q & ~half_next;
  assign incoming      = sc_req_valid & alloc_reserve;
  assign incoming_last = sc_req_valid & ready_q
                       & (half_next | ~((sc_req_opcode == OP_WRITE) | (sc_req_opcode == OP_WRITE_TAG)));

  // While the key copy is stale, ready rises for one cycle at a time while a second beat is due. The write
  // whose first beat was taken then completes under the old key, and no beat after it is taken.
  assign second_slot   = half & ~pin_valid & ~ready_q;

  always_ff @(posedge clk) begin
    if (rst)
      ready_q <= 1'b0;
    else
      ready_q <= (alloc_two & ~(incoming & stream_open) | alloc_one & ~incoming & ~stream_open)
               & (count_next == 3'd0) & lookup_open & ~(incoming_last & write_soon) & (~key_stale | second_slot)
               & ~disp_soon & ~result_hold;
  end

  // RESPONSE REGISTERS
  logic                          head_valid;
  logic                          skid_valid;
  logic [255:0]                  skid_data;
  logic                          skid_last;
  logic [1:0]                    skid_status;
  logic                          head_free;

  assign head_free = ~head_valid | sc_rsp_ready;
  assign rsp_space = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | rsp_push;
      skid_valid <= skid_valid & rsp_push;
    end else if (rsp_push) begin
      skid_valid <= 1'b1;
    end
  end

  // The pin register takes the response path in every cycle that it is free, pushed or not, so that its
  // enables wait for no response decision. Its payload counts only while sc_rsp_valid is high.
  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        sc_rsp_data   <= skid_data;
        sc_rsp_last   <= skid_last;
        sc_rsp_status <= skid_status;
      end else begin
        sc_rsp_data   <= rsp_data;
        sc_rsp_last   <= rsp_last;
        sc_rsp_status <= rsp_status;
      end
    end
    // The skid register likewise loads in every cycle that it is empty and the pin register is held. A
    // push comes only while the skid is empty, and its contents count only once skid_valid is set.
    if (~skid_valid & ~head_free) begin
      skid_data   <= rsp_data;
      skid_last   <= rsp_last;
      skid_status <= rsp_status;
    end
  end

  assign sc_rsp_valid = head_valid;

endmodule
