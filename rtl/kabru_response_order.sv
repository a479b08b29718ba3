// In-order responses to the system cache and fault reports.
module kabru_response_order
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          push_valid,
  input  logic [3:0]                    push_entry,
  input  logic                          push_stream,

  input  logic [ENTRIES-1:0]            st_verdict,
  input  logic [ENTRIES-1:0]            st_writer,
  input  logic [ENTRIES-1:0]            st_mac_pending,
  input  logic [ENTRIES-1:0][1:0]       st_status,
  input  logic [ENTRIES-1:0][2:0]       st_opcode,
  input  logic [ENTRIES-1:0][3:0]       st_ptr_tag,
  input  logic [ENTRIES-1:0][3:0]       st_color,
  input  logic [ENTRIES-1:0][1:0]       st_granule,
  input  logic [ENTRIES-1:0][63:0]      st_strb,
  input  logic [33:0]                   entry_line [ENTRIES],

  input  logic                          buf_push,
  input  logic [3:0]                    buf_entry,
  output logic                          stream_ok,
  input  logic                          stream_push,
  input  logic [255:0]                  stream_data,
  input  logic                          stream_last,

  input  logic                          rsp_space,
  output logic                          rsp_push,
  output logic [255:0]                  rsp_data,
  output logic                          rsp_last,
  output logic [1:0]                    rsp_status,

  output logic                          rsp_req,
  output logic                          rsp_macro,
  output logic [3:0]                    rsp_row,
  input  logic                          rsp_grant,
  input  logic [255:0]                  rdata [2],

  output logic                          release_valid,
  output logic [3:0]                    release_entry,

  output logic                          fault_valid,
  output logic [1:0]                    fault_kind,
  output logic [39:0]                   fault_addr,
  output logic [3:0]                    fault_ptr_tag,
  output logic [3:0]                    fault_color,
  output logic [1:0]                    fault_granule,
  output logic [2:0]                    fault_opcode
);

  localparam int RECORD_BITS = $clog2(RECORDS);

  // RECORDS
  logic [3:0]                           record_entry [RECORDS];
  logic                                 record_stream [RECORDS];
  logic [RECORD_BITS-1:0]               record_head;
  logic [RECORD_BITS-1:0]               record_tail;
  logic [RECORD_BITS:0]                 record_count;
  logic                                 record_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_head  <= '0;
      record_tail  <= '0;
      record_count <= '0;
    end else begin
      if (push_valid)
        record_tail <= record_tail + 1'b1;
      if (record_pop)
        record_head <= record_head + 1'b1;
      record_count <= record_count + (RECORD_BITS + 1)'(push_valid) - (RECORD_BITS + 1)'(record_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      record_entry[record_tail]  <= push_entry;
      record_stream[record_tail] <= push_stream;
    end
  end

  // The head of each queue is kept in registers of its own, so the response decision does not wait for a
  // queue read.
  logic [3:0]                           record_head_entry;
  logic                                 record_head_stream;

  always_ff @(posedge clk) begin
    if (record_pop) begin
      record_head_entry  <= (record_count == 1) ? push_entry : record_entry[record_head + 1'b1];
      record_head_stream <= (record_count == 1) ? push_stream : record_stream[record_head + 1'b1];
    end else if (record_count == '0) begin
      record_head_entry  <= push_entry;
      record_head_stream <= push_stream;
    end
  end

  // BUFFERED TAG-ONLY READS
  logic [3:0]                           buffered [ENTRIES];
  logic [3:0]                           buf_head;
  logic [3:0]                           buf_tail;
  logic [4:0]                           buf_count;
  logic                                 buf_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_head  <= '0;
      buf_tail  <= '0;
      buf_count <= '0;
    end else begin
      if (buf_push)
        buf_tail <= buf_tail + 4'd1;
      if (buf_pop)
        buf_head <= buf_head + 4'd1;
      buf_count <= buf_count + {4'b0, buf_push} - {4'b0, buf_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (buf_push)
      buffered[buf_tail] <= buf_entry;
  end

  logic [3:0]                           buf_head_entry;

  always_ff @(posedge clk) begin
    if (buf_pop)
      buf_head_entry <= (buf_count == 5'd1) ? buf_entry : buffered[buf_head + 4'd1];
    else if (buf_count == 5'd0)
      buf_head_entry <= buf_entry;
  end

  // HEAD RECORD
  logic                                 head_valid;
  logic                                 head_stream;
  logic [3:0]                           head_entry;
  logic [3:0]                           entry;
  logic                                 from_buffer;
  logic                                 ready;
  logic                                 okay;
  logic                                 two_beats;
  logic                                 from_rows;
  logic [1:0]                           head_status;
  logic                                 head_read;
  logic [255:0]                         single;

  assign head_valid  = (record_count != '0);
  assign head_stream = record_head_stream;
  assign head_entry  = record_head_entry;
  assign from_buffer = head_stream & (buf_count != 5'd0);
  assign entry       = from_buffer ? buf_head_entry : head_entry;
  assign okay        = from_buffer | (st_status[entry] == RSP_OKAY);
  assign two_beats   = from_buffer | (st_opcode[entry] == OP_READ);
  assign from_rows   = two_beats & okay;

  // A response that is not read from the rows always belongs to the record head, because a buffered read
  // is read from the rows. Its payload is therefore selected by the head entry alone, ahead of the queue
  // choice and of the decision to push (release-1).
  assign head_status = st_status[head_entry];
  assign head_read   = (st_opcode[head_entry] == OP_READ);
  assign single      = ((head_status == RSP_OKAY) & (st_opcode[head_entry] == OP_TAG_READ)) ? {240'b0, st_strb[head_entry][15:0]} : '0;

  always_comb begin
    ready = st_verdict[entry];
    if (okay & ((st_opcode[entry] == OP_WRITE) | (st_opcode[entry] == OP_WRITE_TAG)))
      ready = ready & ~st_writer[entry] & ~st_mac_pending[entry];
    if (okay & (st_opcode[entry] == OP_READ))
      ready = ready & ~st_mac_pending[entry];
    if (from_buffer)
      ready = 1'b1;
  end

  // RESPONSE ENGINE
  // A beat that finds no space reads its row again, since the macro output is good only in the cycle after
  // a read.
  typedef enum logic [2:0] {
    IDLE,
    READ0,
    BEAT0,
    READ1,
    BEAT1,
    ZERO1
  } state_e;

  state_e                               state;
  logic [1:0]                           held_status;  // status of a response whose first beat is out
  logic                                 start;
  logic                                 finish;
  logic                                 first_push;

  assign stream_ok = head_valid & head_stream & ~from_buffer & (state == IDLE);
  assign start     = head_valid & ~(head_stream & ~from_buffer) & ready & (state == IDLE);

  always_comb begin
    rsp_push      = 1'b0;
    rsp_data      = '0;
    rsp_last      = 1'b1;
    rsp_status    = held_status;
    rsp_req       = 1'b0;
    rsp_macro     = 1'b0;
    rsp_row       = entry;
    finish        = 1'b0;
    first_push    = 1'b0;
    case (state)
      IDLE: begin
        rsp_data   = single;
        rsp_last   = ~head_read;
        rsp_status = head_status;
        if (stream_push) begin
          rsp_push   = 1'b1;
          rsp_data   = stream_data;
          rsp_last   = stream_last;
          rsp_status = RSP_OKAY;
          finish     = stream_last;
        end else if (start & from_rows) begin
          rsp_req = 1'b1;
        end else if (start & rsp_space) begin
          rsp_push   = 1'b1;
          finish     = ~two_beats;
          first_push = 1'b1;
        end
      end
      READ0: begin
        rsp_req = 1'b1;
      end
      BEAT0: begin
        rsp_req   = 1'b1;
        rsp_macro = rsp_space;
        if (rsp_space) begin
          rsp_push = 1'b1;
          rsp_data = rdata[0];
          rsp_last = 1'b0;
        end
      end
      READ1: begin
        rsp_req   = 1'b1;
        rsp_macro = 1'b1;
      end
      BEAT1: begin
        if (rsp_space) begin
          rsp_push = 1'b1;
          rsp_data = rdata[1];
          finish   = 1'b1;
        end else begin
          rsp_req   = 1'b1;
          rsp_macro = 1'b1;
        end
      end
      ZERO1: begin
        if (rsp_space) begin
          rsp_push = 1'b1;
          finish   = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (~stream_push & start & from_rows & rsp_grant)
            state <= BEAT0;
          else if (~stream_push & start & ~from_rows & rsp_space & two_beats)
            state <= ZERO1;
        end
        READ0: begin
          if (rsp_grant)
            state <= BEAT0;
        end
        BEAT0: begin
          if (rsp_space)
            state <= rsp_grant ? BEAT1 : READ1;
          else if (~rsp_grant)
            state <= READ0;
        end
        READ1: begin
          if (rsp_grant)
            state <= BEAT1;
        end
        BEAT1: begin
          if (rsp_space)
            state <= IDLE;
          else if (~rsp_grant)
            state <= READ1;
        end
        ZERO1: begin
          if (rsp_space)
            state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  // A power fault can turn an entry's status while its response is under way, so the status is kept from
  // the first beat to avoid a response that changes between beats.
  always_ff @(posedge clk) begin
    if (state == IDLE)
      held_status <= okay ? RSP_OKAY : st_status[entry];
  end

  assign record_pop    = finish;
  assign buf_pop       = finish & from_buffer;
  assign release_valid = finish & ~(head_stream & ~from_buffer);
  assign release_entry = entry;

  // FAULT REPORTS
  always_ff @(posedge clk) begin
    if (rst)
      fault_valid <= 1'b0;
    else
      fault_valid <= first_push & ((st_status[entry] == RSP_TAG_FAULT) | (st_status[entry] == RSP_INTEGRITY_FAULT));
  end

  always_ff @(posedge clk) begin
    if (first_push) begin
      fault_kind    <= (st_status[entry] == RSP_TAG_FAULT) ? FAULT_TAG : FAULT_INTEGRITY;
      fault_addr    <= {entry_line[entry], 6'b0};
      fault_ptr_tag <= st_ptr_tag[entry];
      fault_color   <= (st_status[entry] == RSP_TAG_FAULT) ? st_color[entry] : 4'd0;
      fault_granule <= (st_status[entry] == RSP_TAG_FAULT) ? st_granule[entry] : 2'd0;
      fault_opcode  <= st_opcode[entry];
    end
  end

endmodule
