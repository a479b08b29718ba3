`timescale 1ns/1ps

module kabru_tb_verdict
  import kabru_pkg::*;
  import kabru_core_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_pin,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [2:0]   req_opcode,
  input  logic [39:0]  req_addr,
  input  logic         take,
  input  slot_t        take_slot,
  input  logic         lookup_valid,
  input  slot_t        lookup_slot,
  input  logic         lookup_missed,
  input  logic         verdict_valid,
  input  slot_t        verdict_slot,
  input  logic         abort,
  input  logic         order_pop,
  input  logic         pop_mac
);

  // A request's verdict is registered no later than the sixth edge after its last beat is taken.
  localparam int BOUND = 6;
  localparam int LONGEST = 64;    // longer latencies share the last bin

  typedef struct {
    bit          open;
    bit          color;
    bit          missed;
    bit          judged;
    longint      complete;
    logic [33:0] line;
  } order_t;

  typedef struct {
    longint      complete;
    logic [33:0] line;
  } request_t;

  longint   edge_count = 0;
  bit       live = 0;          // reset has acted since the start or since scan
  bit       second_beat = 0;
  logic [33:0] first_line;
  request_t waiting [$];        // complete, not yet in the lookup
  order_t   orders [ORDERS];
  int       histogram [LONGEST + 1];
  int       worst = 0;
  int       judged = 0;
  int       missed = 0;
  int       passed = 0;        // hits whose verdict came ahead of an older request's missing color lookup
  int       aborted = 0;       // abort pulses as a held MAC verdict leaves the reorder stage
  int       errors = 0;
  string    test_name = "";

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    foreach (histogram[i])
      histogram[i] = 0;
  end

  function automatic void clear();
    waiting.delete();
    second_beat = 0;
    foreach (orders[i])
      orders[i] = '{open: 0, color: 0, missed: 0, judged: 0, complete: 0, line: '0};
  endfunction

  function automatic void complain(string text);
    errors++;
    $error("verdict bound [%s] edge %0d: %s", test_name, edge_count, text);
  endfunction

  // At an edge, a register output still holds the value loaded at the edge before, and a transfer or a
  // combinational take happens at this edge. The pin register takes beats from the falling reset pin until the
  // synchronized reset clears them, though the port is closed, so nothing is judged in between.
  always @(posedge clk) begin
    edge_count++;
    if (rst) begin
      clear();
      live = 1;
    end else if (!rst_pin || scan_en || scan_mode) begin
      clear();
      live = 0;
    end else if (live) begin
      // LAST BEATS
      if (req_valid && req_ready) begin
        if (second_beat) begin
          waiting.push_back('{complete: edge_count, line: first_line});
          second_beat = 0;
        end else if (req_opcode == OP_WRITE || req_opcode == OP_WRITE_TAG) begin
          first_line = req_addr[39:6];
          second_beat = 1;
        end else begin
          waiting.push_back('{complete: edge_count, line: req_addr[39:6]});
        end
      end

      // REGION MATCH
      // Requests enter the lookup in request order, and each takes the next order number there.
      if (take) begin
        automatic logic [ORDER_BITS-1:0] number = take_slot.pay.order;
        if (waiting.size() == 0) begin
          complain($sformatf("order %0d taken into the lookup with no request complete", number));
        end else begin
          automatic request_t head = waiting.pop_front();
          if (head.line != take_slot.pay.req.line)
            complain($sformatf("lookup took line %h, the oldest complete request is on line %h",
                               {take_slot.pay.req.line, 6'b0}, {head.line, 6'b0}));
          if (orders[number].open && orders[number].color && !orders[number].judged)
            complain($sformatf("order %0d given to line %h while line %h has no verdict", number,
                               {take_slot.pay.req.line, 6'b0}, {orders[number].line, 6'b0}));
          orders[number] = '{open: 1, color: take_slot.kind == SLOT_COLOR, missed: 0, judged: 0,
                             complete: head.complete, line: head.line};
        end
      end

      // MISSES
      if (lookup_valid && lookup_missed && lookup_slot.kind == SLOT_COLOR)
        orders[lookup_slot.pay.order].missed = 1;

      // VERDICTS
      if (verdict_valid && verdict_slot.kind == SLOT_COLOR) begin
        automatic logic [ORDER_BITS-1:0] number = verdict_slot.pay.order;
        automatic longint latency = edge_count - 1 - orders[number].complete;
        if (!orders[number].open || !orders[number].color || orders[number].judged
            || orders[number].line != verdict_slot.pay.req.line) begin
          complain($sformatf("color verdict of order %0d on line %h matches no open request", number,
                             {verdict_slot.pay.req.line, 6'b0}));
        end else if (orders[number].missed) begin
          missed++;
        end else begin
          judged++;
          foreach (orders[i])
            if (orders[i].open && orders[i].missed && !orders[i].judged
                && orders[i].complete < orders[number].complete) begin
              passed++;
              break;
            end
          if (latency > worst)
            worst = int'(latency);
          histogram[latency > LONGEST ? LONGEST : latency]++;
          assert (latency <= BOUND && latency >= 1)
            else complain($sformatf("verdict of line %h (opcode %0d) on a metadata hit registered %0d edges after its last beat, bound %0d",
                                    {verdict_slot.pay.req.line, 6'b0}, verdict_slot.pay.req.opcode, latency, BOUND));
        end
        orders[number].judged = 1;
      end

      // ABORT AT A HELD VERDICT
      if (abort && order_pop && pop_mac)
        aborted++;
    end
  end

  final begin
    string counts;
    counts = "";
    foreach (orders[i])
      if (live && orders[i].open && orders[i].color && !orders[i].judged)
        complain($sformatf("no verdict for line %h, complete at edge %0d", {orders[i].line, 6'b0},
                           orders[i].complete));
    for (int i = 0; i <= LONGEST; i++)
      if (histogram[i] != 0)
        counts = {counts, $sformatf(" %0d:%0d", i, histogram[i])};
    $display("VERDICT %s hits %0d worst %0d misses %0d errors %0d passed %0d aborted %0d edges%s", test_name,
             judged, worst, missed, errors, passed, aborted, counts);
  end

endmodule

bind kabru_mte kabru_tb_verdict u_verdict (
  .clk           (clk),
  .rst           (clk_rst),
  .rst_pin       (rst_n),
  .scan_en       (scan_en),
  .scan_mode     (scan_mode),
  .req_valid     (sc_req_valid),
  .req_ready     (sc_req_ready),
  .req_opcode    (sc_req_opcode),
  .req_addr      (sc_req_addr),
  .take          (u_core.q_take),
  .take_slot     (u_core.q_slot),
  .lookup_valid  (u_core.u_meta_cache.r2_valid),
  .lookup_slot   (u_core.u_meta_cache.r2),
  .lookup_missed (u_core.u_meta_cache.r2_missed),
  .verdict_valid (u_core.u_tag_check.v_valid),
  .verdict_slot  (u_core.u_tag_check.v_slot),
  .abort         (u_core.abort),
  .order_pop     (u_core.order_pop),
  .pop_mac       (u_core.done_verdict.pay.mac_en)
);
