// Datapath of kabru-mte between the link pins: lookup pipeline, metadata cache, line buffer and MAC dispatch.
module kabru_core
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   sc_req_valid,
  output logic                   sc_req_ready,
  input  logic [2:0]             sc_req_opcode,
  input  logic [39:0]            sc_req_addr,
  input  logic [3:0]             sc_req_tag,
  input  logic [255:0]           sc_req_data,
  input  logic [31:0]            sc_req_strb,
  // The beat count follows from the opcode, so the last flag is not needed.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   sc_req_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   sc_rsp_valid,
  input  logic                   sc_rsp_ready,
  output logic [255:0]           sc_rsp_data,
  output logic                   sc_rsp_last,
  output logic [1:0]             sc_rsp_status,

  output logic                   mc_req_valid,
  input  logic                   mc_req_ready,
  output logic                   mc_req_write,
  output logic [39:0]            mc_req_addr,
  output logic [255:0]           mc_req_data,
  output logic [31:0]            mc_req_strb,
  output logic                   mc_req_last,
  input  logic                   mc_rsp_valid,
  output logic                   mc_rsp_ready,
  input  logic [255:0]           mc_rsp_data,
  input  logic                   mc_rsp_last,

  input  region_cfg_t [3:0]      region_cfg,
  input  logic [255:0]           mac_key,
  input  logic                   flush_start,
  output logic                   flush_busy,

  output logic                   fault_valid,
  output logic [1:0]             fault_kind,
  output logic [39:0]            fault_addr,
  output logic [3:0]             fault_ptr_tag,
  output logic [3:0]             fault_color,
  output logic [1:0]             fault_granule,
  output logic [2:0]             fault_opcode,

  // Dispatch waits for the clamped lane ready, which is low whenever the lanes are not powered, and the
  // sequencer looks at the lane idle flag itself, so neither input has a load here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   lanes_powered,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   mac_refuse,
  input  logic                   mac_abort,
  output logic                   mac_busy,

  output logic                   lane_in_valid,
  output logic [1:0]             lane_in_beat,
  output logic [255:0]           lane_in_data,
  input  logic                   lane_in_ready,
  input  logic                   lane_result_valid,
  input  logic [63:0]            lane_result_mac,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   lane_idle
  // verilator lint_on UNUSEDSIGNAL
);

  // POWER FAULT
  // The abort pulse is registered first, because it reaches every stage of the core. All stages see it at
  // the same edge, one cycle after the sequencer, and the lanes are clamped from the sequencer's edge on.
  logic                          abort;

  always_ff @(posedge clk) begin
    if (rst)
      abort <= 1'b0;
    else
      abort <= mac_abort;
  end

  // SYSTEM-CACHE LINK
  logic                          alloc_one;
  logic                          alloc_two;
  logic                          alloc_reserve;
  logic                          stream_open;
  logic [3:0]                    alloc_entry;
  logic                          alloc_valid;
  logic [2:0]                    alloc_opcode;
  logic [33:0]                   alloc_line;
  logic [3:0]                    alloc_ptr_tag;
  logic                          beat_valid;
  logic                          beat_index;
  logic [3:0]                    beat_entry;
  logic [255:0]                  beat_data;
  logic [31:0]                   beat_strb;
  logic                          write_quiet;
  logic                          disp_soon;
  logic                          result_hold;
  logic                          lookup_open;
  logic                          write_soon;
  logic                          key_stale;
  logic                          beat_open;
  logic                          q_valid;
  request_t                      q_req;
  logic                          q_take;
  logic                          rsp_space;
  logic                          rsp_push;
  logic [255:0]                  rsp_data;
  logic                          rsp_last;
  logic [1:0]                    rsp_status;

  // ORDER NUMBERS
  // Acceptance keeps room for the two requests that can still come after it closes.
  logic [ORDER_BITS-1:0]         order_tail;
  logic [ORDER_BITS-1:0]         order_count_next;
  logic                          order_room;

  always_ff @(posedge clk) begin
    if (rst)
      order_tail <= '0;
    else if (q_take)
      order_tail <= order_tail + 1'b1;
  end

  // SYSTEM-CACHE LINK
  kabru_sc_link u_sc_link (
    .clk           (clk),
    .rst           (rst),
    .sc_req_valid  (sc_req_valid),
    .sc_req_ready  (sc_req_ready),
    .sc_req_opcode (sc_req_opcode),
    .sc_req_addr   (sc_req_addr),
    .sc_req_tag    (sc_req_tag),
    .sc_req_data   (sc_req_data),
    .sc_req_strb   (sc_req_strb),
    .sc_rsp_valid  (sc_rsp_valid),
    .sc_rsp_ready  (sc_rsp_ready),
    .sc_rsp_data   (sc_rsp_data),
    .sc_rsp_last   (sc_rsp_last),
    .sc_rsp_status (sc_rsp_status),
    .alloc_one     (alloc_one),
    .alloc_two     (alloc_two),
    .alloc_reserve (alloc_reserve),
    .stream_open   (stream_open),
    .alloc_entry   (alloc_entry),
    .alloc_valid   (alloc_valid),
    .alloc_opcode  (alloc_opcode),
    .alloc_line    (alloc_line),
    .alloc_ptr_tag (alloc_ptr_tag),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_entry    (beat_entry),
    .beat_data     (beat_data),
    .beat_strb     (beat_strb),
    .write_quiet   (write_quiet),
    .disp_soon     (disp_soon),
    .result_hold   (result_hold),
    .lookup_open   (lookup_open & order_room),
    .write_soon    (write_soon),
    .key_stale     (key_stale),
    .beat_open     (beat_open),
    .q_valid       (q_valid),
    .q_req         (q_req),
    .q_take        (q_take),
    .rsp_space     (rsp_space),
    .rsp_push      (rsp_push),
    .rsp_data      (rsp_data),
    .rsp_last      (rsp_last),
    .rsp_status    (rsp_status)
  );

  // CYCLE 1: REGION MATCH, METADATA ADDRESS AND HAZARD MATCH
  logic                          region_hit;
  logic                          region_tag;
  logic                          region_mac;
  logic [33:0]                   color_line;
  logic [33:0]                   mac_line;
  logic [33:0]                   entry_line [ENTRIES];
  logic [ENTRIES-1:0]            dep_match;
  slot_t                         q_slot;

  kabru_region_map u_region_map (
    .clk        (clk),
    .line       (q_req.line),
    .region_cfg (region_cfg),
    .hit        (region_hit),
    .tag_en     (region_tag),
    .mac_en     (region_mac),
    .color_line (color_line),
    .mac_line   (mac_line)
  );

  kabru_hazard_match u_hazard_match (
    .line       (q_req.line),
    .entry_line (entry_line),
    .match      (dep_match)
  );

  always_comb begin
    logic data_op;
    logic tag_op;
    logic color_slot;
    logic mac_slot;
    logic [1:0] status;
    logic refused;
    data_op = (q_req.opcode == OP_READ) | (q_req.opcode == OP_WRITE) | (q_req.opcode == OP_WRITE_TAG);
    tag_op  = (q_req.opcode == OP_TAG_READ) | (q_req.opcode == OP_TAG_WRITE) | (q_req.opcode == OP_WRITE_TAG);
    status  = RSP_OKAY;
    refused = 1'b0;
    if (q_req.opcode > OP_WRITE_TAG)
      status = RSP_ERROR;
    else if (tag_op & ~(region_hit & region_tag))
      status = RSP_ERROR;
    else if (data_op & region_hit & region_mac & mac_refuse)
      refused = 1'b1;

    // A refused MAC request still takes its color lookup, because a tag fault is reported ahead of the refusal.
    color_slot = (status == RSP_OKAY) & region_hit & region_tag;
    mac_slot   = (status == RSP_OKAY) & region_hit & region_mac & data_op & ~refused;
    if (refused)
      status = RSP_INTEGRITY_FAULT;

    q_slot            = '0;
    q_slot.kind       = color_slot ? SLOT_COLOR : (mac_slot ? SLOT_MAC : SLOT_NULL);
    q_slot.second     = color_slot & mac_slot;
    q_slot.last       = ~(color_slot & mac_slot);
    q_slot.set        = color_slot ? color_line[5:0] : mac_line[5:0];
    q_slot.tag        = color_slot ? color_line[33:6] : mac_line[33:6];
    q_slot.beat       = color_slot ? q_req.line[4] : q_req.line[2];
    q_slot.field      = color_slot ? q_req.line[3:0] : {2'b0, q_req.line[1:0]};
    q_slot.update     = ((q_req.opcode == OP_TAG_WRITE) | (q_req.opcode == OP_WRITE_TAG)) & ~refused;
    q_slot.mac_set    = mac_line[5:0];
    q_slot.mac_tag    = mac_line[33:6];
    q_slot.pay.req    = q_req;
    q_slot.pay.status = status;
    q_slot.pay.tag_en = color_slot;
    q_slot.pay.mac_en = mac_slot;
    q_slot.pay.order  = order_tail;
  end

  // CYCLES 2 TO 4: METADATA CACHE
  logic                          pin_valid;
  logic [3:0]                    pin_entry;
  logic [5:0]                    pin_set;
  logic [1:0]                    pin_way;
  logic [5:0]                    victim_set;
  logic [3:0]                    pending_ways;
  logic                          any_pending;
  logic                          r4_valid;
  slot_t                         r4_slot;
  logic [15:0]                   r4_colors;
  logic                          res_valid;
  result_t                       res;
  logic                          res_done;
  logic                          res_equal;
  logic                          meta_req_valid;
  logic                          meta_req_write;
  logic [33:0]                   meta_req_line;
  logic [255:0]                  meta_req_data;
  logic                          meta_req_last;
  logic                          meta_req_take;
  logic                          fill_valid;
  logic                          fill_ready;
  logic [255:0]                  fill_data;
  logic                          pipe_mac;

  kabru_meta_cache u_meta_cache (
    .clk            (clk),
    .rst            (rst),
    .q_valid        (q_valid),
    .q_slot         (q_slot),
    .q_take         (q_take),
    .pin_valid      (pin_valid),
    .pin_entry      (pin_entry),
    .pin_set        (pin_set),
    .pin_way        (pin_way),
    .victim_set     (victim_set),
    .pending_ways   (pending_ways),
    .any_pending    (any_pending),
    .r4_valid       (r4_valid),
    .r4_slot        (r4_slot),
    .r4_colors      (r4_colors),
    .res_valid      (res_valid),
    .res            (res),
    .res_done       (res_done),
    .res_equal      (res_equal),
    .accept_open    (sc_req_ready),
    .result_hold    (result_hold),
    .lookup_open    (lookup_open),
    .write_soon     (write_soon),
    .meta_req_valid (meta_req_valid),
    .meta_req_write (meta_req_write),
    .meta_req_line  (meta_req_line),
    .meta_req_data  (meta_req_data),
    .meta_req_last  (meta_req_last),
    .meta_req_take  (meta_req_take),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .flush_start    (flush_start),
    .flush_busy     (flush_busy),
    .mac_abort      (abort),
    .pipe_mac       (pipe_mac)
  );

  // CYCLE 4 VERDICT
  logic                          v_valid;
  // verilator lint_off UNUSEDSIGNAL
  slot_t                         v_slot;      // lookup fields are spent by now
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                    v_status;
  logic [3:0]                    v_color;
  logic [1:0]                    v_granule;
  logic [15:0]                   v_colors;

  kabru_tag_check u_tag_check (
    .clk       (clk),
    .rst       (rst),
    .r4_valid  (r4_valid),
    .r4_slot   (r4_slot),
    .r4_colors (r4_colors),
    .mac_abort (abort),
    .v_valid   (v_valid),
    .v_slot    (v_slot),
    .v_status  (v_status),
    .v_color   (v_color),
    .v_granule (v_granule),
    .v_colors  (v_colors)
  );

  // DISPOSITION
  // A color slot followed by the MAC slot of its request leaves its verdict here for that MAC slot.
  logic [1:0]                    held_status;
  logic [3:0]                    held_color;
  logic [1:0]                    held_granule;
  logic                          done;
  logic [1:0]                    final_status;
  logic [3:0]                    final_color;
  logic [1:0]                    final_granule;
  logic                          final_ok;
  logic                          is_read;
  logic                          is_write;
  logic                          partial;
  logic [1:0]                    issue_kind;

  // Kept by line-buffer entry, because a retried MAC slot lets younger requests pass between the two
  // slots of its request. A request with both slots always holds an entry.
  logic [ENTRIES-1:0][1:0]       held_status_q;
  logic [ENTRIES-1:0][3:0]       held_color_q;
  logic [ENTRIES-1:0][1:0]       held_granule_q;

  always_ff @(posedge clk) begin
    if (v_valid & ~v_slot.last) begin
      held_status_q[v_slot.pay.req.entry]  <= v_status;
      held_color_q[v_slot.pay.req.entry]   <= v_color;
      held_granule_q[v_slot.pay.req.entry] <= v_granule;
    end
  end

  assign held_status  = held_status_q[v_slot.pay.req.entry];
  assign held_color   = held_color_q[v_slot.pay.req.entry];
  assign held_granule = held_granule_q[v_slot.pay.req.entry];

  logic [1:0]                    last_status;
  logic [3:0]                    last_color;
  logic [1:0]                    last_granule;
  logic                          last_valid;

  always_comb begin
    last_status  = v_status;
    last_color   = v_color;
    last_granule = v_granule;
    if ((v_slot.kind == SLOT_MAC) & v_slot.pay.tag_en & (held_status != RSP_OKAY)) begin
      last_status  = held_status;
      last_color   = held_color;
      last_granule = held_granule;
    end
    if (abort & v_slot.pay.mac_en & (last_status == RSP_OKAY))
      last_status = RSP_INTEGRITY_FAULT;
  end

  assign last_valid = v_valid & v_slot.last;

  // REQUEST ORDER
  // Verdicts of a retried slot and of the requests that passed it arrive out of order, so the last verdict
  // of each request is put back in request order by its order number before it is acted on. A verdict in
  // order passes in the same cycle.
  typedef struct packed {
    payload_t    pay;
    logic [1:0]  status;
    logic [3:0]  color;
    logic [1:0]  granule;
    logic [15:0] colors;
  } verdict_t;

  verdict_t                      order_slot [ORDERS];
  logic [ORDERS-1:0]             order_valid;
  logic [ORDER_BITS-1:0]         order_head;
  logic                          order_direct;
  logic                          order_pop;
  logic                          order_mac;
  verdict_t                      last_verdict;
  verdict_t                      done_verdict;

  assign last_verdict = '{pay: v_slot.pay, status: last_status, color: last_color, granule: last_granule,
                          colors: v_colors};
  assign order_direct = last_valid & (v_slot.pay.order == order_head);
  assign order_pop    = order_valid[order_head];
  assign done         = order_direct | order_pop;
  assign done_verdict = order_pop ? order_slot[order_head] : last_verdict;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head  <= '0;
      order_valid <= '0;
    end else begin
      if (done)
        order_head <= order_head + 1'b1;
      if (order_pop)
        order_valid[order_head] <= 1'b0;
      if (last_valid & ~order_direct)
        order_valid[v_slot.pay.order] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDERS; i++) begin
      if (abort & order_slot[i].pay.mac_en) begin
        order_slot[i].pay.mac_en <= 1'b0;
        if (order_slot[i].status == RSP_OKAY)
          order_slot[i].status <= RSP_INTEGRITY_FAULT;
      end
    end
    if (last_valid & ~order_direct)
      order_slot[v_slot.pay.order] <= last_verdict;
  end

  always_comb begin
    order_mac = 1'b0;
    for (int i = 0; i < ORDERS; i++)
      order_mac = order_mac | order_valid[i] & order_slot[i].pay.mac_en;
  end

  assign order_count_next = order_tail + ORDER_BITS'(q_take) - order_head - ORDER_BITS'(done);
  assign order_room       = (order_count_next <= ORDER_BITS'(ORDERS - 3));

  // VERDICT STAGE
  // The verdict in request order is registered once more before the line buffer and the queues act on it,
  // because the order compare and the entry decode behind it did not fit one cycle (top-route-7). The abort
  // pulse is applied as the verdict enters the stage and again while it sits there.
  function automatic verdict_t abort_applied(verdict_t verdict, logic now);
    abort_applied = verdict;
    if (now & verdict.pay.mac_en) begin
      abort_applied.pay.mac_en = 1'b0;
      if (verdict.status == RSP_OKAY)
        abort_applied.status = RSP_INTEGRITY_FAULT;
    end
  endfunction

  logic                          stage_valid;
  verdict_t                      stage_verdict;
  verdict_t                      act_verdict;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= done;
  end

  always_ff @(posedge clk) begin
    if (done)
      stage_verdict <= abort_applied(done_verdict, abort);
  end

  assign act_verdict = abort_applied(stage_verdict, abort);

  assign final_status  = act_verdict.status;
  assign final_color   = act_verdict.color;
  assign final_granule = act_verdict.granule;
  assign final_ok = (final_status == RSP_OKAY);
  assign is_read  = (act_verdict.pay.req.opcode == OP_READ);
  assign is_write = (act_verdict.pay.req.opcode == OP_WRITE) | (act_verdict.pay.req.opcode == OP_WRITE_TAG);
  assign partial  = act_verdict.pay.mac_en & is_write & ~act_verdict.pay.req.full;

  always_comb begin
    if (is_read)
      issue_kind = act_verdict.pay.mac_en ? ISSUE_ENTRY : ISSUE_STREAM;
    else
      issue_kind = partial ? ISSUE_MERGE : ISSUE_WRITE;
  end

  logic                          issue_push;
  logic                          dispatch_push;
  logic                          record_stream;

  assign issue_push    = stage_valid & final_ok & (is_read | is_write);
  assign dispatch_push = stage_valid & final_ok & act_verdict.pay.mac_en;
  assign record_stream = final_ok & is_read & ~act_verdict.pay.mac_en;

  // LINE BUFFER
  logic [ENTRIES-1:0]            st_alloc;
  logic [ENTRIES-1:0]            st_verdict;
  logic [ENTRIES-1:0]            st_writer;
  logic [ENTRIES-1:0]            st_mac;
  logic [ENTRIES-1:0]            st_mac_pending;
  logic [ENTRIES-1:0]            st_issue_pending;
  logic [ENTRIES-1:0]            st_data_ready;
  logic [ENTRIES-1:0]            st_partial;
  logic [ENTRIES-1:0]            st_dep_clear;
  logic [ENTRIES-1:0][1:0]       st_issue_kind;
  logic [ENTRIES-1:0][1:0]       st_status;
  logic [ENTRIES-1:0][2:0]       st_opcode;
  logic [ENTRIES-1:0][3:0]       st_ptr_tag;
  logic [ENTRIES-1:0][3:0]       st_color;
  logic [ENTRIES-1:0][1:0]       st_granule;
  logic [ENTRIES-1:0][63:0]      st_strb;
  logic [ENTRIES-1:0][5:0]       st_set;
  logic [ENTRIES-1:0][1:0]       st_way;
  logic                          buffer_alloc;
  logic                          buffer_grant;
  logic                          issue_start;
  logic [3:0]                    issue_start_entry;
  logic                          issue_done;
  logic [3:0]                    issue_done_entry;
  logic                          issue_done_write;
  logic                          issue_active;
  logic [3:0]                    issue_active_entry;
  logic                          fill_done;
  logic [3:0]                    fill_done_entry;
  logic                          retire_valid;
  logic [3:0]                    retire_entry;
  logic                          retire_fault;
  logic                          release_valid;
  logic [3:0]                    release_entry;
  logic [ENTRIES-1:0]            issue_queued;
  logic [ENTRIES-1:0]            dispatch_queued;
  logic                          disp_req;
  logic [3:0]                    disp_entry;
  logic                          disp_slot;
  logic                          disp_start;
  logic                          ret_req;
  logic                          ret_macro;
  logic                          ret_we;
  logic [3:0]                    ret_row;
  logic [255:0]                  ret_wdata;
  logic                          ret_grant;
  logic                          iss_req;
  logic                          iss_macro;
  logic [3:0]                    iss_row;
  logic                          iss_grant;
  logic                          rsp_req;
  logic                          rsp_macro;
  logic [3:0]                    rsp_row;
  logic                          rsp_grant;
  logic [255:0]                  line_rdata [2];

  kabru_line_buffer u_line_buffer (
    .clk                (clk),
    .rst                (rst),
    .alloc_one          (alloc_one),
    .alloc_two          (alloc_two),
    .alloc_reserve      (alloc_reserve),
    .alloc_entry        (alloc_entry),
    .alloc_valid        (alloc_valid),
    .alloc_opcode       (alloc_opcode),
    .alloc_line         (alloc_line),
    .alloc_ptr_tag      (alloc_ptr_tag),
    .buffer_alloc       (buffer_alloc),
    .buffer_grant       (buffer_grant),
    .beat_valid         (beat_valid),
    .beat_index         (beat_index),
    .beat_entry         (beat_entry),
    .beat_data          (beat_data),
    .beat_strb          (beat_strb),
    .write_quiet        (write_quiet),
    .entry_line         (entry_line),
    .dep_valid          (q_take),
    .dep_entry          (q_req.entry),
    .dep_match          (dep_match),
    .pin_valid          (pin_valid),
    .pin_entry          (pin_entry),
    .pin_set            (pin_set),
    .pin_way            (pin_way),
    .victim_set         (victim_set),
    .pending_ways       (pending_ways),
    .any_pending        (any_pending),
    .v_valid            (stage_valid),
    .v_entry            (act_verdict.pay.req.entry),
    .v_status           (final_status),
    .v_color            (final_color),
    .v_granule          (final_granule),
    .v_colors           (act_verdict.colors),
    .v_mac              (act_verdict.pay.mac_en),
    .v_issue            (issue_push),
    .v_issue_kind       (issue_kind),
    .v_partial          (partial),
    .issue_start        (issue_start),
    .issue_start_entry  (issue_start_entry),
    .issue_done         (issue_done),
    .issue_done_entry   (issue_done_entry),
    .issue_done_write   (issue_done_write),
    .issue_active       (issue_active),
    .issue_active_entry (issue_active_entry),
    .fill_done          (fill_done),
    .fill_done_entry    (fill_done_entry),
    .retire_valid       (retire_valid),
    .retire_entry       (retire_entry),
    .retire_fault       (retire_fault),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .mac_abort          (abort),
    .queued             (issue_queued | dispatch_queued),
    .st_alloc           (st_alloc),
    .st_verdict         (st_verdict),
    .st_writer          (st_writer),
    .st_mac             (st_mac),
    .st_mac_pending     (st_mac_pending),
    .st_issue_pending   (st_issue_pending),
    .st_data_ready      (st_data_ready),
    .st_partial         (st_partial),
    .st_dep_clear       (st_dep_clear),
    .st_issue_kind      (st_issue_kind),
    .st_status          (st_status),
    .st_opcode          (st_opcode),
    .st_ptr_tag         (st_ptr_tag),
    .st_color           (st_color),
    .st_granule         (st_granule),
    .st_strb            (st_strb),
    .st_set             (st_set),
    .st_way             (st_way),
    .disp_req           (disp_req),
    .disp_entry         (disp_entry),
    .disp_slot          (disp_slot),
    .disp_start         (disp_start),
    .ret_req            (ret_req),
    .ret_macro          (ret_macro),
    .ret_we             (ret_we),
    .ret_row            (ret_row),
    .ret_wdata          (ret_wdata),
    .ret_grant          (ret_grant),
    .iss_req            (iss_req),
    .iss_macro          (iss_macro),
    .iss_row            (iss_row),
    .iss_grant          (iss_grant),
    .rsp_req            (rsp_req),
    .rsp_macro          (rsp_macro),
    .rsp_row            (rsp_row),
    .rsp_grant          (rsp_grant),
    .rdata              (line_rdata)
  );

  // MEMORY-CONTROLLER LINK
  logic                          stream_ok;
  logic                          stream_push;
  logic [255:0]                  stream_data;
  logic                          stream_last;
  logic                          buf_push;
  logic [3:0]                    buf_entry;

  kabru_mc_link u_mc_link (
    .clk                (clk),
    .rst                (rst),
    .mc_req_valid       (mc_req_valid),
    .mc_req_ready       (mc_req_ready),
    .mc_req_write       (mc_req_write),
    .mc_req_addr        (mc_req_addr),
    .mc_req_data        (mc_req_data),
    .mc_req_strb        (mc_req_strb),
    .mc_req_last        (mc_req_last),
    .mc_rsp_valid       (mc_rsp_valid),
    .mc_rsp_ready       (mc_rsp_ready),
    .mc_rsp_data        (mc_rsp_data),
    .mc_rsp_last        (mc_rsp_last),
    .push_valid         (issue_push),
    .push_entry         (act_verdict.pay.req.entry),
    .queued             (issue_queued),
    .st_alloc           (st_alloc),
    .st_writer          (st_writer),
    .st_issue_pending   (st_issue_pending),
    .st_issue_kind      (st_issue_kind),
    .st_dep_clear       (st_dep_clear),
    .st_partial         (st_partial),
    .st_data_ready      (st_data_ready),
    .st_strb            (st_strb),
    .entry_line         (entry_line),
    .issue_start        (issue_start),
    .issue_start_entry  (issue_start_entry),
    .issue_done         (issue_done),
    .issue_done_entry   (issue_done_entry),
    .issue_done_write   (issue_done_write),
    .issue_active       (issue_active),
    .issue_active_entry (issue_active_entry),
    .fill_done          (fill_done),
    .fill_done_entry    (fill_done_entry),
    .iss_req            (iss_req),
    .iss_macro          (iss_macro),
    .iss_row            (iss_row),
    .iss_grant          (iss_grant),
    .ret_req            (ret_req),
    .ret_macro          (ret_macro),
    .ret_we             (ret_we),
    .ret_row            (ret_row),
    .ret_wdata          (ret_wdata),
    .ret_grant          (ret_grant),
    .rdata              (line_rdata),
    .buffer_alloc       (buffer_alloc),
    .buffer_grant       (buffer_grant),
    .alloc_entry        (alloc_entry),
    .meta_req_valid     (meta_req_valid),
    .meta_req_write     (meta_req_write),
    .meta_req_line      (meta_req_line),
    .meta_req_data      (meta_req_data),
    .meta_req_last      (meta_req_last),
    .meta_req_take      (meta_req_take),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_data          (fill_data),
    .stream_ok          (stream_ok),
    .stream_space       (rsp_space),
    .stream_push        (stream_push),
    .stream_data        (stream_data),
    .stream_last        (stream_last),
    .buf_push           (buf_push),
    .buf_entry          (buf_entry),
    .stream_open        (stream_open)
  );

  // WORKING KEY
  // The lanes take the key from a copy that follows the KEY registers only in cycles with no MAC request
  // open, from the pin register and the two-beat assembly to its line-buffer entry. A configuration reset
  // alone or a KEY write therefore never changes the key of a MAC request in flight.
  logic                          dispatch_busy;
  logic                          mac_active;
  logic                          mac_open;
  logic [255:0]                  key_work;

  assign mac_active = pipe_mac | (v_valid & v_slot.pay.mac_en) | order_mac | stage_valid & stage_verdict.pay.mac_en
                    | (|st_mac) | dispatch_busy;
  assign mac_open   = beat_open | q_valid | mac_active;

  always_ff @(posedge clk) begin
    if (~mac_open)
      key_work <= mac_key;
  end

  // Acceptance stays closed while the copy differs from the registers, second beats aside, so the copy is
  // loaded once the open MAC requests are done, and every request accepted after that uses the new key.
  assign key_stale = (key_work != mac_key);

  // MAC DISPATCH

  kabru_mac_dispatch u_mac_dispatch (
    .clk               (clk),
    .rst               (rst),
    .push_valid        (dispatch_push),
    .push_entry        (act_verdict.pay.req.entry),
    .queued            (dispatch_queued),
    .st_data_ready     (st_data_ready),
    .st_opcode         (st_opcode),
    .st_set            (st_set),
    .st_way            (st_way),
    .entry_line        (entry_line),
    .mac_key           (key_work),
    .mac_abort         (abort),
    .disp_soon         (disp_soon),
    .disp_req          (disp_req),
    .disp_entry        (disp_entry),
    .disp_slot         (disp_slot),
    .disp_start        (disp_start),
    .rdata             (line_rdata),
    .lane_in_valid     (lane_in_valid),
    .lane_in_beat      (lane_in_beat),
    .lane_in_data      (lane_in_data),
    .lane_in_ready     (lane_in_ready),
    .lane_result_valid (lane_result_valid),
    .lane_result_mac   (lane_result_mac),
    .res_valid         (res_valid),
    .res               (res),
    .res_done          (res_done),
    .res_equal         (res_equal),
    .retire_valid      (retire_valid),
    .retire_entry      (retire_entry),
    .retire_fault      (retire_fault),
    .busy              (dispatch_busy)
  );

  // RESPONSES
  kabru_response_order u_response_order (
    .clk            (clk),
    .rst            (rst),
    .push_valid     (stage_valid),
    .push_entry     (act_verdict.pay.req.entry),
    .push_stream    (record_stream),
    .st_verdict     (st_verdict),
    .st_writer      (st_writer),
    .st_mac_pending (st_mac_pending),
    .st_status      (st_status),
    .st_opcode      (st_opcode),
    .st_ptr_tag     (st_ptr_tag),
    .st_color       (st_color),
    .st_granule     (st_granule),
    .st_strb        (st_strb),
    .entry_line     (entry_line),
    .buf_push       (buf_push),
    .buf_entry      (buf_entry),
    .stream_ok      (stream_ok),
    .stream_push    (stream_push),
    .stream_data    (stream_data),
    .stream_last    (stream_last),
    .rsp_space      (rsp_space),
    .rsp_push       (rsp_push),
    .rsp_data       (rsp_data),
    .rsp_last       (rsp_last),
    .rsp_status     (rsp_status),
    .rsp_req        (rsp_req),
    .rsp_macro      (rsp_macro),
    .rsp_row        (rsp_row),
    .rsp_grant      (rsp_grant),
    .rdata          (line_rdata),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .fault_valid    (fault_valid),
    .fault_kind     (fault_kind),
    .fault_addr     (fault_addr),
    .fault_ptr_tag  (fault_ptr_tag),
    .fault_color    (fault_color),
    .fault_granule  (fault_granule),
    .fault_opcode   (fault_opcode)
  );

  // MAC ACTIVITY FOR THE POWER SEQUENCER
  always_ff @(posedge clk) begin
    if (rst)
      mac_busy <= 1'b0;
    else
      mac_busy <= mac_active;
  end

endmodule
