// Metadata cache and lookup pipeline cycles 2 to 4: way tags, color and MAC lines, fills and write-backs.
module kabru_meta_cache
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // LOOKUP
  input  logic                   q_valid,
  input  slot_t                  q_slot,
  output logic                   q_take,

  // MAC SLOT PIN
  output logic                   pin_valid,
  output logic [3:0]             pin_entry,
  output logic [5:0]             pin_set,
  output logic [1:0]             pin_way,
  output logic [5:0]             victim_set,
  input  logic [3:0]             pending_ways,
  input  logic                   any_pending,

  // CYCLE 4
  output logic                   r4_valid,
  output slot_t                  r4_slot,
  output logic [15:0]            r4_colors,

  // LANE RESULTS
  input  logic                   res_valid,
  input  result_t                res,
  output logic                   res_done,
  output logic                   res_equal,
  input  logic                   accept_open,     // sc_req_ready register: a request can be accepted now
  output logic                   result_hold,     // keep acceptance closed for a waiting result
  output logic                   lookup_open,     // a request accepted at the next edge enters the lookup at once
  output logic                   write_soon,      // a row write comes at the edge after next

  // METADATA MEMORY TRAFFIC
  output logic                   meta_req_valid,
  output logic                   meta_req_write,
  output logic [33:0]            meta_req_line,
  output logic [255:0]           meta_req_data,
  output logic                   meta_req_last,
  input  logic                   meta_req_take,
  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  logic [255:0]           fill_data,

  input  logic                   flush_start,
  output logic                   flush_busy,
  input  logic                   mac_abort,
  output logic                   pipe_mac
);

  typedef enum logic [3:0] {
    IDLE,
    MISS_WAIT,
    WB_READ,
    WB_BEAT0,
    WB_READ1,
    WB_BEAT1,
    FILL_REQ,
    FILL_WAIT,
    FILL_TAG,
    REPLAY,
    FLUSH_WAIT,
    FLUSH_SCAN,
    FLUSH_TAG,
    FLUSH_CLEAR
  } state_e;

  state_e                        state;

  // LINE STATE
  logic [63:0][3:0]              valid_q;
  logic [63:0][3:0]              dirty_q;
  logic [63:0][2:0]              plru_q;

  // MACROS
  logic [3:0]                    tag_ce;
  logic [3:0]                    tag_we;
  logic [5:0]                    tag_addr;
  logic [27:0]                   tag_wdata;
  logic [27:0]                   tag_rdata [4];
  logic [7:0]                    data_ce;
  logic [7:0]                    data_we;
  logic [5:0]                    data_addr [8];
  logic [255:0]                  data_wdata [8];
  logic [255:0]                  data_rdata [8];

  for (genvar w = 0; w < 4; w++) begin : g_way
    kabru_sram_64x28 u_meta_tag (
      .clk   (clk),
      .ce    (tag_ce[w]),
      .we    (tag_we[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[w])
    );
  end

  // Instance names follow the floorplan scripts: way w, beat b is u_meta_data_<w>_<b>.
  kabru_sram_64x256 u_meta_data_0_0 (.clk(clk), .ce(data_ce[0]), .we(data_we[0]), .addr(data_addr[0]), .wdata(data_wdata[0]), .rdata(data_rdata[0]));
  kabru_sram_64x256 u_meta_data_0_1 (.clk(clk), .ce(data_ce[1]), .we(data_we[1]), .addr(data_addr[1]), .wdata(data_wdata[1]), .rdata(data_rdata[1]));
  kabru_sram_64x256 u_meta_data_1_0 (.clk(clk), .ce(data_ce[2]), .we(data_we[2]), .addr(data_addr[2]), .wdata(data_wdata[2]), .rdata(data_rdata[2]));
  kabru_sram_64x256 u_meta_data_1_1 (.clk(clk), .ce(data_ce[3]), .we(data_we[3]), .addr(data_addr[3]), .wdata(data_wdata[3]), .rdata(data_rdata[3]));
  kabru_sram_64x256 u_meta_data_2_0 (.clk(clk), .ce(data_ce[4]), .we(data_we[4]), .addr(data_addr[4]), .wdata(data_wdata[4]), .rdata(data_rdata[4]));
  kabru_sram_64x256 u_meta_data_2_1 (.clk(clk), .ce(data_ce[5]), .we(data_we[5]), .addr(data_addr[5]), .wdata(data_wdata[5]), .rdata(data_rdata[5]));
  kabru_sram_64x256 u_meta_data_3_0 (.clk(clk), .ce(data_ce[6]), .we(data_we[6]), .addr(data_addr[6]), .wdata(data_wdata[6]), .rdata(data_rdata[6]));
  kabru_sram_64x256 u_meta_data_3_1 (.clk(clk), .ce(data_ce[7]), .we(data_we[7]), .addr(data_addr[7]), .wdata(data_wdata[7]), .rdata(data_rdata[7]));

  // PIPELINE REGISTERS
  logic                          r2_valid;
  logic                          r2_tags_ok;  // tag macros hold this slot's set
  slot_t                         r2;
  logic                          r3_valid;
  slot_t                         r3;
  logic [2:0]                    r3_macro;
  logic                          r3_result;
  result_t                       r3_res;
  logic                          r4_valid_q;
  slot_t                         r4;
  logic [2:0]                    r4_macro;
  logic                          r4_write;
  logic                          r4_write_next;
  logic                          r4_result;
  // verilator lint_off UNUSEDSIGNAL
  result_t                       r4_res;      // only the MAC is compared in cycle 4
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]                   r4_field;

  // BYPASS REGISTER
  // Holds the newest copy of the row that an update writes in its cycle 4.
  logic                          bypass_valid;
  logic [2:0]                    bypass_macro;
  logic [5:0]                    bypass_set;
  logic [255:0]                  bypass_row;
  logic                          bypass_next_valid;
  logic [2:0]                    bypass_next_macro;
  logic [5:0]                    bypass_next_set;
  logic                          r3_update;
  logic                          r4_abort;
  logic [5:0]                    r3_set;

  // CYCLE 2 TAG COMPARE
  logic [3:0]                    way_hit;
  logic                          r2_hit;
  logic [1:0]                    r2_way;
  logic                          r2_lookup;

  assign r2_lookup = (r2.kind == SLOT_COLOR) | (r2.kind == SLOT_MAC);

  always_comb begin
    r2_way = '0;
    for (int w = 0; w < 4; w++)
      way_hit[w] = valid_q[r2.set][w] & (tag_rdata[w] == r2.tag);
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w])
        r2_way = 2'(w);
    end
    r2_hit = |way_hit;
  end

  // DATA MACRO CONFLICTS
  logic [2:0]                    r2_macro;
  logic                          r2_bypass;
  logic                          r2_collide;
  logic [2:0]                    res_macro;
  logic                          res_bypass;
  logic                          res_collide;

  // A MAC commit that meets the abort pulse in cycle 3 or 4 is answered INTEGRITY_FAULT, so it must leave no
  // MAC behind: in cycle 3 it makes no update, and in cycle 4 its macro write is held off and the bypass row,
  // which holds its new row, is no longer read.
  assign r3_update = r3_valid & ((r3.kind == SLOT_COLOR) & r3.update | r3_result & r3_res.commit & ~mac_abort);
  assign r4_abort  = r4_write & r4_result & mac_abort;
  assign bypass_next_valid = r3_update | bypass_valid & ~r4_abort;
  assign bypass_next_macro = r3_update ? r3_macro : bypass_macro;
  assign bypass_next_set   = r3_update ? r3_set : bypass_set;

  assign r2_macro    = {r2_way, r2.beat};
  assign r2_bypass   = bypass_next_valid & (bypass_next_macro == r2_macro) & (bypass_next_set == r2.set);
  assign r2_collide  = r4_write & (r4_macro == r2_macro) & ~r2_bypass;
  assign res_macro   = {res.way, res.beat};
  assign res_bypass  = bypass_next_valid & (bypass_next_macro == res_macro) & (bypass_next_set == res.set);
  assign res_collide = r4_write & (r4_macro == res_macro) & ~res_bypass;

  // MAC ABORT
  function automatic payload_t aborted(payload_t pay, logic abort);
    payload_t out;
    out = pay;
    if (abort & pay.mac_en) begin
      out.status = RSP_INTEGRITY_FAULT;
      out.mac_en = 1'b0;
    end
    return out;
  endfunction

  // SLOT MOVEMENT
  logic                          lookup_block;
  logic                          r2_ready;
  logic                          commit_ok;
  logic                          result_waiting;
  logic [2:0]                    result_age;      // cycles the waiting result has been seen, up to 4
  logic                          r2_adv;
  logic                          r2_expand;
  logic                          r2_load;
  logic                          r2_stays;
  logic                          r2_missed;
  logic                          r2_retry;
  logic                          r2_retried;    // the slot in cycle 1 has missed once
  logic                          retry_take;

  localparam int RETRY = 4;

  slot_t                         retry_slot [RETRY];
  logic [1:0]                    retry_head;
  logic [1:0]                    retry_tail;
  logic [2:0]                    retry_count;
  logic [RETRY-1:0]              retry_valid;
  logic                          retry_mac;
  logic                          inject;
  logic                          result_busy;
  logic                          miss;
  logic [2:0]                    fsm_macro;       // data macro that a fill or write-back uses this cycle
  logic                          fsm_macro_busy;
  logic                          fsm_access_ok;
  logic                          fill_write_ok;
  logic                          wb_active;

  assign lookup_block = (state != IDLE);
  assign result_busy  = (r3_valid & r3_result) | (r4_valid_q & r4_result);
  assign r2_ready     = r2_valid & r2_tags_ok & ~lookup_block
                      & ((r2.kind == SLOT_NULL) | r2_hit & ~((r2.kind == SLOT_COLOR) & r2_collide));
  assign r2_adv       = r2_ready;
  assign inject       = res_valid & ~result_busy & ~r2_adv & ~res_collide & ~wb_active
                      & ~(fsm_macro_busy & (fsm_macro == res_macro))
                      & (state != FLUSH_SCAN) & (state != FLUSH_TAG) & (state != FLUSH_CLEAR)
                      & result_age[2] & (~res.commit | commit_ok);
  assign r2_expand    = r2_adv & r2.second;
  assign r2_load      = (~r2_valid | r2_adv & ~r2.second | r2_retry) & ~lookup_block;
  assign r2_stays     = r2_valid & ~r2_adv & ~r2_retry;
  assign q_take       = r2_load & q_valid;
  assign retry_take   = r2_load & ~q_valid & (retry_count != 3'd0);
  assign r2_missed    = r2_valid & r2_tags_ok & r2_lookup & ~r2_hit & (state == IDLE);
  assign r2_retry     = r2_missed & ~r2_retried;
  assign miss         = r2_missed & r2_retried;

  // MISS RETRY
  // A slot that misses for the first time goes to the back, behind the requests that were accepted before
  // acceptance closed, and only its second miss starts the fill. A hit accepted in the two cycles before
  // the miss is seen therefore keeps its six-edge verdict. Retried slots return in order once the request
  // queue is empty, and acceptance stays closed until the last of them has left cycle 2.

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_head  <= '0;
      retry_tail  <= '0;
      retry_count <= '0;
    end else begin
      if (r2_retry)
        retry_tail <= retry_tail + 2'd1;
      if (retry_take)
        retry_head <= retry_head + 2'd1;
      retry_count <= retry_count + {2'b0, r2_retry} - {2'b0, retry_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RETRY; i++)
      retry_slot[i].pay <= aborted(retry_slot[i].pay, mac_abort);
    if (r2_retry) begin
      retry_slot[retry_tail]     <= r2;
      retry_slot[retry_tail].pay <= aborted(r2.pay, mac_abort);
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      retry_valid <= '0;
    else begin
      if (retry_take)
        retry_valid[retry_head] <= 1'b0;
      if (r2_retry)
        retry_valid[retry_tail] <= 1'b1;
    end
  end

  always_comb begin
    retry_mac = 1'b0;
    for (int i = 0; i < RETRY; i++)
      retry_mac = retry_mac | retry_valid[i] & retry_slot[i].pay.mac_en;
  end

  // RESULT SLOT
  // A lane result never delays a lookup. It moves into cycle 3 at the end of the fourth cycle after it
  // arrives, and acceptance is closed at the two edges whose requests could be in cycle 2 then, with their
  // first or their MAC lookup. A commit writes its row two cycles later, so acceptance is also closed at its
  // own edge, and it waits out a held color slot and a color update whose row the lookup behind still takes
  // from the bypass register. A result that loses its slot keeps acceptance closed until it gets in. The
  // fixed wait keeps the responses of a MAC stream evenly spaced.
  assign result_waiting = res_valid & ~result_busy;
  assign commit_ok      = ~accept_open & ~r3_update & ~(r2_valid & (r2.kind == SLOT_COLOR) & ~lookup_block);
  assign result_hold    = result_waiting & ~inject
                        & ((result_age <= 3'd1) | (result_age == 3'd3) & res.commit | result_age[2]);

  always_ff @(posedge clk) begin
    if (rst | ~result_waiting | inject)
      result_age <= '0;
    else if (~result_age[2])
      result_age <= result_age + 3'd1;
  end

  // MISS AND FLUSH CONTROL
  logic [5:0]                    miss_set;
  logic [27:0]                   miss_tag;
  logic [1:0]                    victim;
  logic [5:0]                    wb_set;
  logic [1:0]                    wb_way;
  logic [27:0]                   wb_tag;
  logic                          fill_beat;
  logic                          flushing;
  logic [7:0]                    scan;        // {set, way}
  logic                          flush_pending;
  logic [3:0]                    free_ways;
  logic [1:0]                    plru_way;
  logic [1:0]                    choice;
  logic                          choice_ok;
  logic                          drained;
  logic                          flush_clear;
  logic                          scan_dirty;
  logic                          flush_tag_read;
  logic                          tag_lookup_read;

  assign miss_set   = r2.set;
  assign miss_tag   = r2.tag;
  assign victim_set = miss_set;
  assign drained    = ~(r3_valid & ~r3_result) & ~(r4_valid_q & ~r4_result);

  // A flush stops the lookup only once every accepted request has passed cycle 2, so none of them waits
  // through it, and no retried slot is left behind a pinned way.
  assign flush_clear = ~accept_open & ~q_valid & ~r2_valid & (retry_count == 3'd0);
  assign scan_dirty = valid_q[scan[7:2]][scan[1:0]] & dirty_q[scan[7:2]][scan[1:0]];
  assign flush_tag_read  = (state == FLUSH_SCAN) & scan_dirty;
  assign tag_lookup_read = (state != FILL_TAG) & ~flush_tag_read;

  // Victim: an invalid way, else the pseudo-LRU way, else the lowest way without a pending update.
  always_comb begin
    logic [2:0] bits;
    bits      = plru_q[miss_set];
    plru_way  = bits[0] ? {1'b1, bits[2]} : {1'b0, bits[1]};
    free_ways = ~pending_ways;
    choice    = '0;
    choice_ok = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      if (free_ways[w]) begin
        choice    = 2'(w);
        choice_ok = 1'b1;
      end
    end
    if (free_ways[plru_way])
      choice = plru_way;
    for (int w = 3; w >= 0; w--) begin
      if (~valid_q[miss_set][w]) begin
        choice    = 2'(w);
        choice_ok = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      flush_pending <= 1'b0;
      flushing      <= 1'b0;
      fill_beat     <= 1'b0;
      scan          <= '0;
    end else begin
      if (flush_start)
        flush_pending <= 1'b1;
      case (state)
        IDLE: begin
          if (miss)
            state <= MISS_WAIT;
          else if (flush_pending & flush_clear)
            state <= FLUSH_WAIT;
        end
        MISS_WAIT: begin
          if (drained & choice_ok) begin
            victim <= choice;
            wb_set <= miss_set;
            wb_way <= choice;
            wb_tag <= tag_rdata[choice];
            state  <= dirty_q[miss_set][choice] & valid_q[miss_set][choice] ? WB_READ : FILL_REQ;
          end
        end
        WB_READ: begin
          if (fsm_access_ok & ~result_busy)
            state <= WB_BEAT0;
        end
        WB_BEAT0: begin
          if (meta_req_take)
            state <= WB_READ1;
        end
        WB_READ1: begin
          if (fsm_access_ok)
            state <= WB_BEAT1;
        end
        WB_BEAT1: begin
          if (meta_req_take) begin
            if (~flushing)
              state <= FILL_REQ;
            else if (scan == 8'hff)
              state <= FLUSH_CLEAR;
            else begin
              state <= FLUSH_SCAN;
              scan  <= scan + 8'd1;
            end
          end
        end
        FILL_REQ: begin
          if (meta_req_take) begin
            state     <= FILL_WAIT;
            fill_beat <= 1'b0;
          end
        end
        FILL_WAIT: begin
          if (fill_valid & fill_write_ok) begin
            fill_beat <= 1'b1;
            if (fill_beat)
              state <= FILL_TAG;
          end
        end
        FILL_TAG:
          state <= REPLAY;
        REPLAY:
          state <= IDLE;
        FLUSH_WAIT: begin
          if (drained & ~result_busy & ~any_pending & ~res_valid) begin
            state    <= FLUSH_SCAN;
            flushing <= 1'b1;
            scan     <= '0;
          end
        end
        FLUSH_SCAN: begin
          if (scan_dirty) begin
            state  <= FLUSH_TAG;
            wb_set <= scan[7:2];
            wb_way <= scan[1:0];
          end else if (scan == 8'hff)
            state <= FLUSH_CLEAR;
          else
            scan <= scan + 8'd1;
        end
        FLUSH_TAG: begin
          state  <= WB_READ;
          wb_tag <= tag_rdata[wb_way];
        end
        FLUSH_CLEAR: begin
          state         <= IDLE;
          flushing      <= 1'b0;
          flush_pending <= 1'b0;
        end
        default:
          state <= IDLE;
      endcase
    end
  end

  // ACCEPTANCE
  // A request accepted at the next edge must find the lookup free in its cycle 0, so acceptance closes
  // while a slot stays in cycle 1, a second lookup follows, a slot is retried or waits for retry, or a
  // fill, write-back or flush holds the lookup.
  assign lookup_open = (state == IDLE) & ~flush_pending & ~r2_stays & ~r2_expand & ~r2_retry
                     & ~(q_take & q_slot.second) & (retry_count == 3'd0);
  assign write_soon  = r2_adv & (r2.kind == SLOT_COLOR) & r2.update | inject & res.commit;

  assign flush_busy = flush_pending;

  // METADATA MEMORY REQUESTS
  // A write-back beat takes its data through the row select of cycle 3, which no result uses meanwhile.
  logic [255:0]                  row;

  assign meta_req_valid = (state == WB_BEAT0) | (state == WB_BEAT1) | (state == FILL_REQ);
  assign meta_req_write = (state != FILL_REQ);
  assign meta_req_line  = (state == FILL_REQ) ? {miss_tag, miss_set} : {wb_tag, wb_set};
  assign meta_req_data  = row;
  assign meta_req_last  = (state != WB_BEAT0);

  // TAG MACRO PORT
  logic [5:0]                    next_set;
  logic                          r2_next_valid;

  always_comb begin
    if (r2_stays)
      next_set = r2.set;
    else if (r2_expand)
      next_set = r2.mac_set;
    else if (q_valid)
      next_set = q_slot.set;
    else
      next_set = retry_slot[retry_head].set;
  end

  assign r2_next_valid = r2_stays | r2_expand | q_take | retry_take;

  always_comb begin
    tag_ce    = '0;
    tag_we    = '0;
    tag_addr  = next_set;
    tag_wdata = miss_tag;
    if (state == FILL_TAG) begin
      tag_ce[victim] = 1'b1;
      tag_we[victim] = 1'b1;
      tag_addr       = miss_set;
    end else if (flush_tag_read) begin
      tag_ce[scan[1:0]] = 1'b1;
      tag_addr          = scan[7:2];
    end else if (r2_next_valid) begin
      tag_ce = 4'hf;
    end
  end

  // FILL AND WRITE-BACK ACCESS
  // Cycle 4 writes cannot wait, so a write-back read of the same macro waits a cycle, and a fill beat waits
  // for any cycle 4 write because both use the write bus. A write-back takes its data through the row
  // select of cycle 3, so results stay out of the pipeline from its first read to its last beat. The macro
  // output is good only in the cycle after a read, so a beat's row is read again in every cycle that the
  // beat is offered, whether the link takes it or not.
  always_comb begin
    fsm_macro      = {wb_way, 1'b0};
    fsm_macro_busy = 1'b0;
    case (state)
      WB_READ, WB_BEAT0: begin
        fsm_macro      = {wb_way, 1'b0};
        fsm_macro_busy = 1'b1;
      end
      WB_READ1, WB_BEAT1: begin
        fsm_macro      = {wb_way, 1'b1};
        fsm_macro_busy = 1'b1;
      end
      FILL_WAIT: begin
        fsm_macro      = {victim, fill_beat};
        fsm_macro_busy = fill_valid;
      end
      default: begin
      end
    endcase
  end

  assign fsm_access_ok = ~(r4_write & (r4_macro == fsm_macro));
  assign fill_write_ok = ~r4_write;
  assign fill_ready    = (state == FILL_WAIT) & fill_write_ok;
  assign wb_active     = (state == WB_READ) | (state == WB_BEAT0) | (state == WB_READ1) | (state == WB_BEAT1);

  // DATA MACRO PORTS
  // The one write bus is selected by four copies of r4_write, each for a quarter of its bits, so that no
  // select drives all 256 muxes (release-1). A bus for each macro pair would carry the bypass row and the
  // fill data into all four pair channels, which overflowed global routing (top-route-11). Synthesis would
  // merge the equal copies into one register, so each is kept.
  logic [3:0]                    write_select;
  logic [255:0]                  write_bus;

  for (genvar q = 0; q < 4; q++) begin : g_write_select
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst)
        write_select[q] <= 1'b0;
      else
        write_select[q] <= r4_write_next;
    end

    assign write_bus[q*64 +: 64] = write_select[q] ? bypass_row[q*64 +: 64] : fill_data[q*64 +: 64];
  end

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      data_ce[m]    = 1'b0;
      data_we[m]    = 1'b0;
      data_addr[m]  = r4.set;
      data_wdata[m] = write_bus;
      if (r4_write & (r4_macro == 3'(m))) begin
        data_ce[m] = ~r4_abort;
        data_we[m] = ~r4_abort;
      end else if ((state == FILL_WAIT) & fill_valid & fill_write_ok & (fsm_macro == 3'(m))) begin
        data_ce[m]    = 1'b1;
        data_we[m]    = 1'b1;
        data_addr[m]  = miss_set;
      end else if (r2_adv & (r2.kind == SLOT_COLOR) & ~r2_bypass & (r2_macro == 3'(m))) begin
        data_ce[m]   = 1'b1;
        data_addr[m] = r2.set;
      end else if (inject & ~res_bypass & (res_macro == 3'(m))) begin
        data_ce[m]   = 1'b1;
        data_addr[m] = res.set;
      end else if (wb_active & fsm_access_ok & (fsm_macro == 3'(m))) begin
        data_ce[m]   = 1'b1;
        data_addr[m] = wb_set;
      end
    end
  end

  // CYCLE 3 ROW SELECT AND UPDATE
  logic [15:0]                   field16;
  logic [63:0]                   field64;
  logic [255:0]                  new_row;
  logic [1:0]                    r3_line_way;

  // The row select comes from registers, one bit per data macro, loaded with the slot that enters cycle 3
  // or the write-back beat that reads its row. The macros span the die, and a select decoded in this
  // cycle reached them too late (signoff-clean-3). The rows are merged by pair first, inside the channel
  // that each pair's pins face, and the four pair rows and the bypass row then. A MAC or null lookup reads
  // no data macro, so it selects none, and the fields that cycle 4 registers for it stay known.
  logic [3:0][1:0]               row_select;
  logic [7:0]                    row_select_next;
  logic                          row_bypass;
  logic                          row_bypass_next;
  logic                          row_load;
  logic [255:0]                  pair_row [4];

  always_comb begin
    row_select_next = '0;
    row_bypass_next = 1'b0;
    row_load        = 1'b1;
    if ((state == WB_READ) & fsm_access_ok & ~result_busy | (state == WB_BEAT0) & ~meta_req_take)
      row_select_next[{wb_way, 1'b0}] = 1'b1;
    else if ((state == WB_READ1) & fsm_access_ok | (state == WB_BEAT1) & ~meta_req_take)
      row_select_next[{wb_way, 1'b1}] = 1'b1;
    else if (r2_adv) begin
      row_select_next[r2_macro] = ~r2_bypass & (r2.kind == SLOT_COLOR);
      row_bypass_next           = r2_bypass;
    end else if (inject) begin
      row_select_next[res_macro] = ~res_bypass;
      row_bypass_next            = res_bypass;
    end else
      row_load = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_select <= '0;
      row_bypass <= 1'b0;
    end else if (row_load) begin
      row_select <= row_select_next;
      row_bypass <= row_bypass_next;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_row
    assign pair_row[p] = data_rdata[2 * p] & {256{row_select[p][0]}}
                       | data_rdata[2 * p + 1] & {256{row_select[p][1]}};
  end

  assign row = pair_row[0] | pair_row[1] | pair_row[2] | pair_row[3] | bypass_row & {256{row_bypass}};

  // The fields are selected from each macro's row before the row select, so the select reaches the field
  // registers through one gate and the merge, and the field index, which is registered earlier, takes the
  // wide mux.
  logic [15:0]                   macro_field16 [8];
  logic [63:0]                   macro_field64 [8];
  logic [15:0]                   pair_field16 [4];
  logic [63:0]                   pair_field64 [4];

  for (genvar m = 0; m < 8; m++) begin : g_macro_field
    assign macro_field16[m] = data_rdata[m][16 * r3.field +: 16];
    assign macro_field64[m] = data_rdata[m][64 * r3_res.field +: 64];
  end

  for (genvar p = 0; p < 4; p++) begin : g_pair_field
    assign pair_field16[p] = macro_field16[2 * p] & {16{row_select[p][0]}}
                           | macro_field16[2 * p + 1] & {16{row_select[p][1]}};
    assign pair_field64[p] = macro_field64[2 * p] & {64{row_select[p][0]}}
                           | macro_field64[2 * p + 1] & {64{row_select[p][1]}};
  end

  assign field16 = pair_field16[0] | pair_field16[1] | pair_field16[2] | pair_field16[3]
                 | bypass_row[16 * r3.field +: 16] & {16{row_bypass}};
  assign field64 = pair_field64[0] | pair_field64[1] | pair_field64[2] | pair_field64[3]
                 | bypass_row[64 * r3_res.field +: 64] & {64{row_bypass}};
  assign r3_set      = r3_result ? r3_res.set : r3.set;
  assign r3_line_way = r3_macro[2:1];

  always_comb begin
    // Each touched granule is written from the request alone, so the merged row does not wait for
    // the field select of the old row.
    new_row = row;
    for (int f = 0; f < 4; f++) begin
      if (r3_result & (r3_res.field == 2'(f)))
        new_row[64 * f +: 64] = r3_res.mac;
    end
    for (int f = 0; f < 16; f++) begin
      for (int g = 0; g < 4; g++) begin
        if (~r3_result & (r3.field == 4'(f)) & r3.pay.req.touched[g])
          new_row[16 * f + 4 * g +: 4] = (r3.pay.req.opcode == OP_TAG_WRITE) ? r3.pay.req.colors[4 * g +: 4] : r3.pay.req.ptr_tag;
      end
    end
  end

  // PIPELINE ADVANCE
  assign r4_write_next = r3_update;

  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid   <= 1'b0;
      r2_tags_ok <= 1'b0;
      r3_valid   <= 1'b0;
      r4_valid_q <= 1'b0;
    end else begin
      r2_valid   <= r2_next_valid;
      r2_tags_ok <= r2_next_valid & tag_lookup_read;
      r3_valid   <= (r2_adv | inject) & ~(mac_abort & ~r2_adv);
      r4_valid_q <= r3_valid & ~(mac_abort & r3_result);
    end
  end

  // Kept apart from the write selects of the bus quarters, which synthesis would otherwise merge with it.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst)
      r4_write <= 1'b0;
    else
      r4_write <= r4_write_next;
  end

  always_ff @(posedge clk) begin
    if (r2_expand) begin
      r2.kind   <= SLOT_MAC;
      r2.last   <= 1'b1;
      r2.second <= 1'b0;
      r2.set    <= r2.mac_set;
      r2.tag    <= r2.mac_tag;
      r2.beat   <= r2.pay.req.line[2];
      r2.field  <= {2'b0, r2.pay.req.line[1:0]};
      r2.update <= 1'b0;
      r2.pay    <= aborted(r2.pay, mac_abort);
    end else if (r2_stays) begin
      r2.pay <= aborted(r2.pay, mac_abort);
    end else if (q_take) begin
      r2     <= q_slot;
      r2.pay <= aborted(q_slot.pay, mac_abort);
    end else if (retry_take) begin
      r2     <= retry_slot[retry_head];
      r2.pay <= aborted(retry_slot[retry_head].pay, mac_abort);
    end

    if (r2_expand | q_take)
      r2_retried <= 1'b0;
    else if (retry_take)
      r2_retried <= 1'b1;

    if (r2_adv) begin
      r3        <= r2;
      r3.pay    <= aborted(r2.pay, mac_abort);
      r3.last   <= r2.last & ~r2.second;
      r3_macro  <= r2_macro;
      r3_result <= 1'b0;
    end else if (inject) begin
      r3.kind   <= SLOT_RESULT;
      r3_res    <= res;
      r3_macro  <= res_macro;
      r3_result <= 1'b1;
    end

    if (r3_valid) begin
      r4        <= r3;
      r4.pay    <= aborted(r3.pay, mac_abort);
      r4.set    <= r3_set;
      r4_macro  <= r3_macro;
      r4_result <= r3_result;
      r4_res    <= r3_res;
      r4_field  <= r3_result ? field64 : {48'b0, field16};
    end
  end

  // BYPASS, VALID, DIRTY AND PSEUDO-LRU
  always_ff @(posedge clk) begin
    if (rst | (state == FLUSH_CLEAR)) begin
      valid_q      <= '0;
      dirty_q      <= '0;
      bypass_valid <= 1'b0;
    end else begin
      if ((state == MISS_WAIT) & drained & choice_ok) begin
        valid_q[miss_set][choice] <= 1'b0;
        dirty_q[miss_set][choice] <= 1'b0;
        if ((bypass_set == miss_set) & (bypass_macro[2:1] == choice))
          bypass_valid <= 1'b0;
      end
      if (r4_abort)
        bypass_valid <= 1'b0;
      if (state == FILL_TAG)
        valid_q[miss_set][victim] <= 1'b1;
      if ((state == WB_BEAT1) & meta_req_take & flushing)
        dirty_q[wb_set][wb_way] <= 1'b0;
      if (r3_update) begin
        bypass_valid                  <= 1'b1;
        dirty_q[r3_set][r3_line_way]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r3_update) begin
      bypass_row   <= new_row;
      bypass_macro <= r3_macro;
      bypass_set   <= r3_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      plru_q <= '0;
    else if (r2_adv & r2_lookup) begin
      if (r2_way[1])
        plru_q[r2.set][0] <= 1'b0;
      else
        plru_q[r2.set][0] <= 1'b1;
      if (r2_way[1])
        plru_q[r2.set][2] <= ~r2_way[0];
      else
        plru_q[r2.set][1] <= ~r2_way[0];
    end
  end

  // OUTPUTS
  assign pin_valid = r2_adv & (r2.kind == SLOT_MAC) & r2.pay.mac_en;
  assign pin_entry = r2.pay.req.entry;
  assign pin_set   = r2.set;
  assign pin_way   = r2_way;

  assign r4_valid  = r4_valid_q & ~r4_result;
  assign r4_slot   = r4;
  assign r4_colors = r4_field[15:0];
  assign res_done  = r4_valid_q & r4_result & ~mac_abort;
  assign res_equal = (r4_field == r4_res.mac);
  assign pipe_mac  = r2_valid & r2.pay.mac_en | r3_valid & r3.pay.mac_en | r4_valid_q & r4.pay.mac_en | retry_mac;

endmodule
