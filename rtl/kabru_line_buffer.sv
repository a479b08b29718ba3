// Read-modify-write line buffer: entry state in flops, line data in two single-port macros.
module kabru_line_buffer
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // ALLOCATION
  output logic                          alloc_one,    // an entry is free at the next edge
  output logic                          alloc_two,    // two entries are free at the next edge
  input  logic                          alloc_reserve,
  output logic [3:0]                    alloc_entry,
  input  logic                          alloc_valid,
  input  logic [2:0]                    alloc_opcode,
  input  logic [33:0]                   alloc_line,
  input  logic [3:0]                    alloc_ptr_tag,
  input  logic                          buffer_alloc,
  output logic                          buffer_grant,

  // WRITE BEATS FROM THE SYSTEM CACHE
  input  logic                          beat_valid,
  input  logic                          beat_index,
  input  logic [3:0]                    beat_entry,
  input  logic [255:0]                  beat_data,
  input  logic [31:0]                   beat_strb,
  input  logic                          write_quiet,

  // HAZARD
  output logic [33:0]                   entry_line [ENTRIES],
  input  logic                          dep_valid,
  input  logic [3:0]                    dep_entry,
  input  logic [ENTRIES-1:0]            dep_match,

  // PINNED METADATA WAYS
  input  logic                          pin_valid,
  input  logic [3:0]                    pin_entry,
  input  logic [5:0]                    pin_set,
  input  logic [1:0]                    pin_way,
  input  logic [5:0]                    victim_set,
  output logic [3:0]                    pending_ways,
  output logic                          any_pending,

  // VERDICT
  input  logic                          v_valid,
  input  logic [3:0]                    v_entry,
  input  logic [1:0]                    v_status,
  input  logic [3:0]                    v_color,
  input  logic [1:0]                    v_granule,
  input  logic [15:0]                   v_colors,
  input  logic                          v_mac,
  input  logic                          v_issue,
  input  logic [1:0]                    v_issue_kind,
  input  logic                          v_partial,

  // MEMORY ISSUE AND RETURN EVENTS
  input  logic                          issue_start,
  input  logic [3:0]                    issue_start_entry,
  input  logic                          issue_done,
  input  logic [3:0]                    issue_done_entry,
  input  logic                          issue_done_write,
  input  logic                          issue_active,
  input  logic [3:0]                    issue_active_entry,
  input  logic                          fill_done,
  input  logic [3:0]                    fill_done_entry,

  // LANE RESULT EVENTS
  input  logic                          retire_valid,
  input  logic [3:0]                    retire_entry,
  input  logic                          retire_fault,

  // RESPONSE EVENT
  input  logic                          release_valid,
  input  logic [3:0]                    release_entry,

  input  logic                          mac_abort,
  input  logic [ENTRIES-1:0]            queued,

  // ENTRY STATE
  output logic [ENTRIES-1:0]            st_alloc,
  output logic [ENTRIES-1:0]            st_verdict,
  output logic [ENTRIES-1:0]            st_writer,
  output logic [ENTRIES-1:0]            st_mac,
  output logic [ENTRIES-1:0]            st_mac_pending,
  output logic [ENTRIES-1:0]            st_issue_pending,
  output logic [ENTRIES-1:0]            st_data_ready,
  output logic [ENTRIES-1:0]            st_partial,
  output logic [ENTRIES-1:0]            st_dep_clear,
  output logic [ENTRIES-1:0][1:0]       st_issue_kind,
  output logic [ENTRIES-1:0][1:0]       st_status,
  output logic [ENTRIES-1:0][2:0]       st_opcode,
  output logic [ENTRIES-1:0][3:0]       st_ptr_tag,
  output logic [ENTRIES-1:0][3:0]       st_color,
  output logic [ENTRIES-1:0][1:0]       st_granule,
  output logic [ENTRIES-1:0][63:0]      st_strb,
  output logic [ENTRIES-1:0][5:0]       st_set,
  output logic [ENTRIES-1:0][1:0]       st_way,

  // LINE DATA PORTS
  input  logic                          disp_req,
  input  logic [3:0]                    disp_entry,
  output logic                          disp_slot,    // macro 0 read for a dispatch start this cycle
  input  logic                          disp_start,
  input  logic                          ret_req,
  input  logic                          ret_macro,
  input  logic                          ret_we,
  input  logic [3:0]                    ret_row,
  input  logic [255:0]                  ret_wdata,
  output logic                          ret_grant,
  input  logic                          iss_req,
  input  logic                          iss_macro,
  input  logic [3:0]                    iss_row,
  output logic                          iss_grant,
  input  logic                          rsp_req,
  input  logic                          rsp_macro,
  input  logic [3:0]                    rsp_row,
  output logic                          rsp_grant,
  output logic [255:0]                  rdata [2]
);

  // ENTRY STATE
  logic [ENTRIES-1:0]                   alloc_q;
  logic [ENTRIES-1:0]                   verdict_q;
  logic [ENTRIES-1:0]                   writer_q;
  logic [ENTRIES-1:0]                   mac_q;
  logic [ENTRIES-1:0]                   mac_pending_q;
  logic [ENTRIES-1:0]                   issue_pending_q;
  logic [ENTRIES-1:0]                   data_ready_q;
  logic [ENTRIES-1:0]                   mc_out_q;      // memory data still due
  logic [ENTRIES-1:0]                   released_q;    // response sent
  logic [ENTRIES-1:0]                   partial_q;
  logic [ENTRIES-1:0][ENTRIES-1:0]      dep_q;
  logic [ENTRIES-1:0][1:0]              issue_kind_q;
  logic [ENTRIES-1:0][1:0]              status_q;
  logic [ENTRIES-1:0][2:0]              opcode_q;
  logic [ENTRIES-1:0][3:0]              ptr_q;
  logic [ENTRIES-1:0][3:0]              color_q;
  logic [ENTRIES-1:0][1:0]              granule_q;
  logic [ENTRIES-1:0][63:0]             strb_q;
  logic [ENTRIES-1:0][5:0]              set_q;
  logic [ENTRIES-1:0][1:0]              way_q;
  logic [ENTRIES-1:0][33:0]             line_q;

  // FREE LIST
  logic [ENTRIES-1:0]                   free;
  logic [ENTRIES-1:0]                   take;
  logic [ENTRIES-1:0]                   drop;
  logic [ENTRIES-1:0]                   free_next;
  logic                                 any_free;
  logic [4:0]                           free_count;

  assign free = ~alloc_q;

  always_comb begin
    alloc_entry = '0;
    any_free    = 1'b0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        alloc_entry = 4'(e);
        any_free    = 1'b1;
      end
    end
  end

  // A first beat may be taken at this edge while ready is high, so its entry is kept from the stream buffer.
  assign buffer_grant = buffer_alloc & ~alloc_valid & any_free & (~alloc_reserve | ((free & (free - 1'b1)) != '0));

  always_comb begin
    take = '0;
    if (alloc_valid | buffer_grant)
      take[alloc_entry] = 1'b1;
  end

  // An entry leaves once its response is sent, its memory data has landed and no write of it is in progress.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      drop[e] = alloc_q[e] & released_q[e] & ~mc_out_q[e] & ~queued[e]
              & ~(issue_active & (issue_active_entry == 4'(e)));
  end

  assign free_next = (free & ~take) | drop;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++)
      free_count = free_count + {4'b0, free_next[e]};
  end

  assign alloc_one = (free_count != 5'd0);
  assign alloc_two = (free_count >= 5'd2);

  // ENTRY UPDATES
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q         <= '0;
      verdict_q       <= '0;
      writer_q        <= '0;
      mac_q           <= '0;
      mac_pending_q   <= '0;
      issue_pending_q <= '0;
      data_ready_q    <= '0;
      mc_out_q        <= '0;
      released_q      <= '0;
      partial_q       <= '0;
      dep_q           <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        logic here_alloc;
        logic here_v;
        here_alloc = take[e];
        here_v     = v_valid & (v_entry == 4'(e));

        // dependencies fall away as older writes issue
        dep_q[e] <= dep_q[e] & writer_q;

        if (drop[e]) begin
          alloc_q[e]    <= 1'b0;
          released_q[e] <= 1'b0;
          mac_q[e]      <= 1'b0;
        end

        if (here_alloc) begin
          alloc_q[e]         <= 1'b1;
          verdict_q[e]       <= 1'b0;
          writer_q[e]        <= alloc_valid & ((alloc_opcode == OP_WRITE) | (alloc_opcode == OP_WRITE_TAG));
          mac_q[e]           <= 1'b0;
          mac_pending_q[e]   <= 1'b0;
          issue_pending_q[e] <= 1'b0;
          data_ready_q[e]    <= 1'b0;
          mc_out_q[e]        <= buffer_grant;
          released_q[e]      <= 1'b0;
          partial_q[e]       <= 1'b0;
          dep_q[e]           <= writer_q & ~take;
        end

        // A one-beat request can reach region match in the cycle of its allocation.
        if (dep_valid & (dep_entry == 4'(e)))
          dep_q[e] <= (here_alloc ? writer_q & ~take : dep_q[e] & writer_q) & dep_match;

        if (pin_valid & (pin_entry == 4'(e)))
          mac_pending_q[e] <= 1'b1;

        if (here_v) begin
          logic ok;
          ok = (v_status == RSP_OKAY);
          verdict_q[e]       <= 1'b1;
          writer_q[e]        <= writer_q[e] & ok;
          mac_q[e]           <= v_mac & ok;
          mac_pending_q[e]   <= mac_pending_q[e] & v_mac & ok;
          issue_pending_q[e] <= v_issue & ok;
          data_ready_q[e]    <= ok & writer_q[e] & ~v_partial;
          partial_q[e]       <= v_partial & ok;
          released_q[e]      <= 1'b0;
        end

        if (issue_start & (issue_start_entry == 4'(e))) begin
          issue_pending_q[e] <= 1'b0;
          if (issue_kind_q[e] == ISSUE_STREAM)
            released_q[e] <= 1'b1;
          if ((issue_kind_q[e] == ISSUE_ENTRY) | (issue_kind_q[e] == ISSUE_MERGE))
            mc_out_q[e] <= 1'b1;
        end

        if (issue_done & issue_done_write & (issue_done_entry == 4'(e)))
          writer_q[e] <= 1'b0;

        if (fill_done & (fill_done_entry == 4'(e))) begin
          mc_out_q[e]     <= 1'b0;
          data_ready_q[e] <= 1'b1;
        end

        if (retire_valid & (retire_entry == 4'(e)))
          mac_pending_q[e] <= 1'b0;

        if (release_valid & (release_entry == 4'(e)))
          released_q[e] <= 1'b1;

        // Abort answers every MAC request whose lane pass has not retired with an integrity fault and
        // suppresses its memory work not yet begun. A retired request keeps its outcome and its memory write.
        if (mac_abort & mac_q[e] & mac_pending_q[e]) begin
          mac_q[e]           <= 1'b0;
          mac_pending_q[e]   <= 1'b0;
          issue_pending_q[e] <= 1'b0;
          if (~(issue_active & (issue_active_entry == 4'(e))))
            writer_q[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (take[e] & alloc_valid) begin
        opcode_q[e] <= alloc_opcode;
        line_q[e]   <= alloc_line;
        ptr_q[e]    <= alloc_ptr_tag;
        status_q[e] <= RSP_OKAY;
      end
      if (beat_valid & (beat_entry == 4'(e))) begin
        if (beat_index)
          strb_q[e][63:32] <= beat_strb;
        else
          strb_q[e][31:0] <= beat_strb;
      end
      if (pin_valid & (pin_entry == 4'(e))) begin
        set_q[e] <= pin_set;
        way_q[e] <= pin_way;
      end
      if (v_valid & (v_entry == 4'(e))) begin
        status_q[e]     <= v_status;
        color_q[e]      <= v_color;
        granule_q[e]    <= v_granule;
        issue_kind_q[e] <= v_issue_kind;
        if (opcode_q[e] == OP_TAG_READ)
          strb_q[e][15:0] <= v_colors;
      end
      if (retire_valid & retire_fault & (retire_entry == 4'(e))) begin
        status_q[e]  <= RSP_INTEGRITY_FAULT;
        color_q[e]   <= '0;
        granule_q[e] <= '0;
      end
      if (mac_abort & mac_q[e] & mac_pending_q[e]) begin
        status_q[e]  <= RSP_INTEGRITY_FAULT;
        color_q[e]   <= '0;
        granule_q[e] <= '0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      entry_line[e] = line_q[e];
  end

  // PENDING WAYS OF THE VICTIM SET
  always_comb begin
    pending_ways = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (mac_pending_q[e] & (set_q[e] == victim_set))
        pending_ways[way_q[e]] = 1'b1;
    end
  end

  assign any_pending = |mac_pending_q;

  assign st_alloc         = alloc_q;
  assign st_verdict       = verdict_q;
  assign st_writer        = writer_q;
  assign st_mac           = mac_q;
  assign st_mac_pending   = mac_pending_q;
  assign st_issue_pending = issue_pending_q;
  assign st_data_ready    = data_ready_q;
  assign st_partial       = partial_q;
  assign st_issue_kind    = issue_kind_q;
  assign st_status        = status_q;
  assign st_opcode        = opcode_q;
  assign st_ptr_tag       = ptr_q;
  assign st_color         = color_q;
  assign st_granule       = granule_q;
  assign st_strb          = strb_q;
  assign st_set           = set_q;
  assign st_way           = way_q;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      st_dep_clear[e] = ((dep_q[e] & writer_q) == '0);
  end

  // LINE DATA PORT ARBITRATION
  // Priority per macro: system-cache beat, claimed dispatch beat, merge write, dispatch start, return,
  // issue, response. Read data is good only in the cycle after the read, so a client that cannot take it
  // then reads the row again.
  logic                                 claim;       // dispatch beat 1 reads macro 1 at this edge
  logic [3:0]                           claim_row;
  logic [1:0]                           busy;
  logic [1:0]                           ce;
  logic [1:0]                           we;
  logic [3:0]                           row [2];
  logic [255:0]                         wdata [2];

  always_comb begin
    busy       = '0;
    ce         = '0;
    we         = '0;
    row[0]     = beat_entry;
    row[1]     = beat_entry;
    disp_slot  = 1'b0;
    ret_grant  = 1'b0;
    iss_grant  = 1'b0;
    rsp_grant  = 1'b0;

    if (beat_valid) begin
      busy[beat_index] = 1'b1;
      ce[beat_index]   = 1'b1;
      we[beat_index]   = 1'b1;
    end

    if (claim) begin
      busy[1] = 1'b1;
      ce[1]   = 1'b1;
      row[1]  = claim_row;
    end

    // The dispatch slot owns macro 0 now and macro 1 at the next edge, so macro 1 takes no read now. A
    // merge write that loses macro 0 to it reads its row again. The slot does not wait for the lane's ready,
    // which arrives late, and the read is wasted in the rare cycle in which the lane is not ready.
    if (disp_req & write_quiet & ~busy[0] & ~claim) begin
      busy[0]   = 1'b1;
      ce[0]     = 1'b1;
      row[0]    = disp_entry;
      disp_slot = 1'b1;
    end

    if (ret_req & ~busy[ret_macro] & (ret_we | ~(disp_slot & ret_macro))) begin
      busy[ret_macro]  = 1'b1;
      ce[ret_macro]    = 1'b1;
      we[ret_macro]    = ret_we;
      row[ret_macro]   = ret_row;
      ret_grant        = 1'b1;
    end

    if (iss_req & ~busy[iss_macro] & ~(disp_slot & iss_macro)) begin
      busy[iss_macro] = 1'b1;
      ce[iss_macro]   = 1'b1;
      row[iss_macro]  = iss_row;
      iss_grant       = 1'b1;
    end

    if (rsp_req & ~busy[rsp_macro] & ~(disp_slot & rsp_macro)) begin
      busy[rsp_macro] = 1'b1;
      ce[rsp_macro]   = 1'b1;
      row[rsp_macro]  = rsp_row;
      rsp_grant       = 1'b1;
    end
  end

  // Write data is chosen by the two writers alone and not by the grants. A macro that is not written
  // ignores it, so the wide select stays off the arbitration path.
  always_comb begin
    for (int m = 0; m < 2; m++)
      wdata[m] = (beat_valid & (beat_index == 1'(m))) ? beat_data : ret_wdata;
  end

  always_ff @(posedge clk) begin
    if (rst)
      claim <= 1'b0;
    else
      claim <= disp_start;
  end

  always_ff @(posedge clk) begin
    if (disp_start)
      claim_row <= disp_entry;
  end

  // LINE DATA MACROS
  kabru_sram_64x256 u_line_data_0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (we[0]),
    .addr  ({2'b0, row[0]}),
    .wdata (wdata[0]),
    .rdata (rdata[0])
  );

  kabru_sram_64x256 u_line_data_1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (we[1]),
    .addr  ({2'b0, row[1]}),
    .wdata (wdata[1]),
    .rdata (rdata[1])
  );

endmodule
