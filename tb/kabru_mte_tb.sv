`timescale 1ns/1ps

module kabru_mte_tb;
  import kabru_tb_pkg::*;

  // RESPONSE AND FLAG CODES
  localparam int OKAY = 0;
  localparam int INTEGRITY_FAULT = 2;
  localparam int FLAG_RACE = 1;
  localparam int FLAG_VERDICT = 2;
  localparam int FLAG_ANY_DATA = 4;
  localparam int FLAG_ALONE = 8;

  // A request whose color lookup hits has its verdict registered by the sixth edge after acceptance. When it
  // needs no memory access, one edge more puts it in request order, one more in the response queue and one
  // more in the sc_rsp pin register, so with no older response pending and sc_rsp_ready high its valid is up
  // in the cycle after the ninth edge and is sampled by the tenth. An older response whose last beat is taken
  // by the ninth edge is no longer pending there, because the pin register loads the next response at the
  // edge of that transfer, so the bound holds behind it as well. Behind an older response that is still
  // pending after the ninth edge the pins bound nothing but the order, so the verdict bound itself is asserted
  // inside the design, by the checker in tb/bound/.
  localparam int VERDICT_BOUND = 10;

  // With nothing older in the block the response is high from the seventh edge, so it is sampled at the
  // eighth, and no request's response comes earlier.
  localparam int VERDICT_ALONE = 8;

  // CLOCK
  real    period_ns = 1.111;
  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // PINS
  logic         rst_n = 1'b1;
  logic         rst_cfg_n = 1'b1;
  logic         sc_req_valid, sc_req_ready, sc_req_last;
  logic [2:0]   sc_req_opcode;
  logic [39:0]  sc_req_addr;
  logic [3:0]   sc_req_tag;
  logic [255:0] sc_req_data;
  logic [31:0]  sc_req_strb;
  logic         sc_rsp_valid, sc_rsp_ready, sc_rsp_last;
  logic [255:0] sc_rsp_data;
  logic [1:0]   sc_rsp_status;
  logic         mc_req_valid, mc_req_ready, mc_req_write, mc_req_last;
  logic [39:0]  mc_req_addr;
  logic [255:0] mc_req_data;
  logic [31:0]  mc_req_strb;
  logic         mc_rsp_valid, mc_rsp_ready, mc_rsp_last;
  logic [255:0] mc_rsp_data;
  logic         cfg_awvalid, cfg_awready, cfg_wvalid, cfg_wready, cfg_bvalid, cfg_bready;
  logic         cfg_arvalid, cfg_arready, cfg_rvalid, cfg_rready;
  logic [11:0]  cfg_awaddr, cfg_araddr;
  logic [31:0]  cfg_wdata, cfg_rdata;
  logic [3:0]   cfg_wstrb;
  logic [1:0]   cfg_bresp, cfg_rresp;
  logic         cfg_irq, cfg_phase;
  logic         pwr_mac_req, pwr_mac_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // BENCH CONTROL
  logic hold_clk = 1'b0;
  logic hold_cfg = 1'b0;
  logic scramble = 1'b0;
  bit   armed = 0;          // the first reset has acted
  bit   phase_armed = 0;    // the divider phase is known

  kabru_mte dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_cfg_n     (rst_cfg_n),
    .sc_req_valid  (sc_req_valid),
    .sc_req_ready  (sc_req_ready),
    .sc_req_opcode (sc_req_opcode),
    .sc_req_addr   (sc_req_addr),
    .sc_req_tag    (sc_req_tag),
    .sc_req_data   (sc_req_data),
    .sc_req_strb   (sc_req_strb),
    .sc_req_last   (sc_req_last),
    .sc_rsp_valid  (sc_rsp_valid),
    .sc_rsp_ready  (sc_rsp_ready),
    .sc_rsp_data   (sc_rsp_data),
    .sc_rsp_last   (sc_rsp_last),
    .sc_rsp_status (sc_rsp_status),
    .mc_req_valid  (mc_req_valid),
    .mc_req_ready  (mc_req_ready),
    .mc_req_write  (mc_req_write),
    .mc_req_addr   (mc_req_addr),
    .mc_req_data   (mc_req_data),
    .mc_req_strb   (mc_req_strb),
    .mc_req_last   (mc_req_last),
    .mc_rsp_valid  (mc_rsp_valid),
    .mc_rsp_ready  (mc_rsp_ready),
    .mc_rsp_data   (mc_rsp_data),
    .mc_rsp_last   (mc_rsp_last),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .cfg_phase     (cfg_phase),
    .pwr_mac_req   (pwr_mac_req),
    .pwr_mac_ack   (pwr_mac_ack),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  kabru_tb_sc u_sc (
    .clk, .cycle, .hold(hold_clk), .scramble,
    .sc_req_valid, .sc_req_ready, .sc_req_opcode, .sc_req_addr, .sc_req_tag, .sc_req_data, .sc_req_strb,
    .sc_req_last, .sc_rsp_valid, .sc_rsp_ready, .sc_rsp_data, .sc_rsp_last, .sc_rsp_status
  );

  kabru_tb_mc u_mc (
    .clk, .cycle, .hold(hold_clk), .scramble,
    .mc_req_valid, .mc_req_ready, .mc_req_write, .mc_req_addr, .mc_req_data, .mc_req_strb, .mc_req_last,
    .mc_rsp_valid, .mc_rsp_ready, .mc_rsp_data, .mc_rsp_last
  );

  kabru_tb_axi u_axi (
    .clk, .cycle, .hold(hold_cfg), .scramble, .cfg_phase,
    .cfg_awvalid, .cfg_awready, .cfg_awaddr, .cfg_wvalid, .cfg_wready, .cfg_wdata, .cfg_wstrb,
    .cfg_bvalid, .cfg_bready, .cfg_bresp, .cfg_arvalid, .cfg_arready, .cfg_araddr,
    .cfg_rvalid, .cfg_rready, .cfg_rdata, .cfg_rresp
  );

  kabru_tb_pmic u_pmic (
    .clk, .cycle, .period_ns, .scramble, .pwr_mac_req, .pwr_mac_ack
  );

  // FAILURE REPORTING
  int    errors = 0;
  string test_name = "";
  string label = "";          // the directed test in progress, as the vectors name it

  function automatic void fail(string text);
    errors++;
    if (label.len() > 0)
      $display("MISMATCH [%s, %s] cycle %0d: %s", test_name, label, cycle, text);
    else
      $display("MISMATCH [%s] cycle %0d: %s", test_name, cycle, text);
  endfunction

  bit finished = 0;

  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + u_mc.faults + u_axi.faults;
    $display("%0d PWR_STATUS reads checked against the pins, %0d acknowledge timeouts timed", status_checked,
             timeouts_checked);
    begin
      string counts;
      counts = "";
      foreach (probe_latency[i])
        if (probe_latency[i] != 0)
          counts = {counts, $sformatf(" %0d:%0d", i, probe_latency[i])};
      $display("timed responses with no older response pending after the ninth edge, first seen valid N edges after acceptance, N:count%s",
               counts.len() > 0 ? counts : " none");
      $display("timed responses behind an older response pending after the ninth edge, which the pins do not bound: %0d",
               probes_behind);
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // SCOREBOARD
  typedef struct {
    int           seq;
    int           opcode;
    logic [39:0]  addr;
    int           status;
    logic [511:0] data;
    int           flags;
    int           dep;
    int           alt_status;
    logic [511:0] alt_data;
  } expect_t;

  typedef struct {
    int          dep;
    logic [11:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] alt;
  } register_expect_t;

  expect_t          expected [$];
  register_expect_t register_expected [$];
  bit               took_alt [int];
  longint           response_done [int];
  longint           response_offer [int];   // first beat offered
  int               answered = 0;
  longint           last_progress = 0;

  function automatic bit same_data(int opcode, logic [511:0] got, logic [511:0] want);
    if (opcode == 0)
      return got == want;
    return got[255:0] == want[255:0];
  endfunction

  function automatic void score();
    while (u_sc.completed.size() > 0) begin
      response_t      got;
      expect_t        want;
      int             status;
      logic [511:0]   data;
      bit             ok;
      bit             forced;
      got = u_sc.completed.pop_front();
      last_progress = cycle;
      if (got.seq >= 0) begin
        response_done[got.seq] = got.done;
        response_offer[got.seq] = got.first_valid;
      end
      if (got.seq < 0 || expected.size() == 0) begin
        fail($sformatf("response status %0d with no request outstanding", got.status));
        continue;
      end
      want = expected.pop_front();
      answered++;
      if (want.seq != got.seq)
        fail($sformatf("bench order lost: request %0d answered as %0d", want.seq, got.seq));
      if (got.faults != 0)
        fail($sformatf("request %0d (opcode %0d, %h): beat count, last or status changed between beats",
                       want.seq, want.opcode, want.addr));
      status = want.status;
      data = want.data;
      forced = 0;
      if (want.dep >= 0 && took_alt.exists(want.dep) && took_alt[want.dep]) begin
        status = want.alt_status;
        data = want.alt_data;
        forced = 1;
      end
      ok = got.status == status && ((want.flags & FLAG_ANY_DATA) != 0 || same_data(want.opcode, got.data, data));
      // a chain of racing requests switches to the other outcome once, and stays there
      if (ok && forced)
        took_alt[want.seq] = 1;
      if (!ok && (want.flags & FLAG_RACE) != 0 && got.status == want.alt_status
          && same_data(want.opcode, got.data, want.alt_data)) begin
        ok = 1;
        took_alt[want.seq] = 1;
      end
      if (!ok) begin
        if (got.status != status)
          fail($sformatf("request %0d (opcode %0d, %h, tag %0d): status %0d, expected %0d", want.seq, want.opcode,
                         want.addr, tag_of(want.seq), got.status, status));
        else
          fail($sformatf("request %0d (opcode %0d, %h): data\n    got      %h\n    expected %h", want.seq,
                         want.opcode, want.addr, got.data, data));
      end
      if ((want.flags & FLAG_VERDICT) != 0) begin
        longint latency;
        latency = got.first_valid - u_sc.accept_first[got.seq];
        if (got.previous_done >= u_sc.accept_first[got.seq] + VERDICT_BOUND) begin
          probes_behind++;
        end else begin
          probe_latency[latency > 15 ? 15 : latency]++;
          if (latency > VERDICT_BOUND)
            fail($sformatf("request %0d (opcode %0d, %h) on a metadata hit with no older response pending after the ninth edge offered its response %0d edges after acceptance, bound %0d",
                           want.seq, want.opcode, want.addr, latency, VERDICT_BOUND));
          else if (latency < VERDICT_ALONE || (want.flags & FLAG_ALONE) != 0 && latency != VERDICT_ALONE)
            fail($sformatf("request %0d (opcode %0d, %h) on a metadata hit with nothing older in the block offered its response %0d edges after acceptance, expected %0d",
                           want.seq, want.opcode, want.addr, latency, VERDICT_ALONE));
        end
      end
    end
    while (u_axi.results.size() > 0) begin
      result_t          got;
      register_expect_t want;
      logic [31:0]      value;
      got = u_axi.results.pop_front();
      if (register_expected.size() == 0) begin
        fail("register read with nothing expected");
        continue;
      end
      want = register_expected.pop_front();
      value = want.data;
      if (want.dep >= 0 && took_alt.exists(want.dep) && took_alt[want.dep])
        value = want.alt;
      if ((got.data & want.mask) != (value & want.mask)
          && !(want.dep == -2 && (got.data & want.mask) == (want.alt & want.mask)))
        fail($sformatf("register %h read %h, expected %h under mask %h", want.addr, got.data, value, want.mask));
    end
    while (u_axi.observed.size() > 0) begin
      observed_t seen;
      seen = u_axi.observed.pop_front();
      if (seen.addr[11:2] == 10'h102)
        check_power_status(seen);
    end
  endfunction

  // PWR_STATUS against the pins: POWERED is state ON, pwr_mac_req is that of the state read, and ACK is the
  // acknowledge two or three edges late. The read returns the value at its AR transfer, give or take the
  // register stages, so the pins are compared over a few edges around it.
  logic   req_history [16];
  logic   ack_history [16];
  logic   quiet_history [16];
  int     status_checked = 0;

  function automatic void check_power_status(observed_t seen);
    logic [2:0] state;
    logic       want_req;
    bit         req_found;
    bit         ack_found;
    bit         quiet;
    state = seen.data[2:0];
    want_req = state inside {3'd2, 3'd3, 3'd4, 3'd5, 3'd6};
    if (seen.data[31:6] != 0)
      fail($sformatf("PWR_STATUS %h has unused bits set", seen.data));
    if (seen.data[3] != (state == 3'd5))
      fail($sformatf("PWR_STATUS %h: POWERED does not match STATE", seen.data));
    quiet = 1;
    req_found = 0;
    ack_found = 0;
    for (longint i = seen.ar_cycle - 6; i <= seen.ar_cycle + 2; i++) begin
      if (i < 0 || i >= cycle || cycle - i > 15) begin
        quiet = 0;
        continue;
      end
      if (!quiet_history[i % 16])
        quiet = 0;
      if (i >= seen.ar_cycle - 4 && req_history[i % 16] == want_req)
        req_found = 1;
      if (i <= seen.ar_cycle + 1 && ack_history[i % 16] == seen.data[5])
        ack_found = 1;
    end
    if (!quiet)
      return;
    status_checked++;
    if (!req_found)
      fail($sformatf("PWR_STATUS %h read with STATE %0d, but pwr_mac_req was %0d around the read", seen.data,
                     state, !want_req));
    if (!ack_found)
      fail($sformatf("PWR_STATUS %h: ACK is not the synchronized pwr_mac_ack", seen.data));
  endfunction

  int request_tags [int];
  int probe_latency [16];     // timed responses by the edge, after acceptance, at which valid is first seen
  int probes_behind = 0;      // timed requests behind an older response pending after the ninth edge

  function automatic int tag_of(int seq);
    if (request_tags.exists(seq))
      return request_tags[seq];
    return -1;
  endfunction

  always @(negedge clk)
    score();

  // PORT MONITORS
  int     both_low = 0;
  int     since_both = 0;
  int     cfg_quiet = 0;
  int     clk_quiet = 0;
  logic   last_phase = 1'b0;
  logic   last_rst_n = 1'b1;
  logic   last_rst_cfg_n = 1'b1;
  logic [48:0] last_cfg_outputs;
  logic   last_req = 1'b0;
  logic   last_scan_mode = 1'b0;
  logic   last_sc_rsp_offer = 1'b0;
  logic [259:0] last_sc_rsp;
  logic   last_mc_req_offer = 1'b0;
  logic [330:0] last_mc_req;
  int     clk_reopen = 1000;
  int     cfg_reopen = 1000;
  int     first_sc_ready = 0;     // edge after the pin rose at which the ready was first sampled high
  int     first_mc_ready = 0;
  int     first_aw_ready = 0;
  int     first_w_ready = 0;
  int     first_ar_ready = 0;

  wire [48:0] cfg_outputs = {cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready, cfg_rvalid, cfg_rdata,
                             cfg_rresp, cfg_irq, 7'h00};
  wire [64:0] master_outputs = {cfg_awvalid, cfg_awaddr, cfg_wvalid, cfg_wdata, cfg_wstrb, cfg_bready, cfg_arvalid,
                                cfg_araddr, cfg_rready};
  logic [64:0] last_master_outputs;

  always @(posedge clk) begin
    if (armed) begin
      // R1: closed ports from the edge after a reset pin falls until after it rises
      if (!rst_n || !last_rst_n) begin
        if (sc_req_ready)  fail("sc_req_ready high while rst_n is asserted");
        if (sc_rsp_valid)  fail("sc_rsp_valid high while rst_n is asserted");
        if (mc_req_valid)  fail("mc_req_valid high while rst_n is asserted");
        if (mc_rsp_ready)  fail("mc_rsp_ready high while rst_n is asserted");
      end
      if (!rst_cfg_n || !last_rst_cfg_n) begin
        if (cfg_awready) fail("cfg_awready high while rst_cfg_n is asserted");
        if (cfg_wready)  fail("cfg_wready high while rst_cfg_n is asserted");
        if (cfg_bvalid)  fail("cfg_bvalid high while rst_cfg_n is asserted");
        if (cfg_arready) fail("cfg_arready high while rst_cfg_n is asserted");
        if (cfg_rvalid)  fail("cfg_rvalid high while rst_cfg_n is asserted");
      end

      // Ports open again after a reset at the stated edges. Edge 1 is the first edge after the pin rises, and a
      // value sampled at edge k is that of the cycle after edge k - 1.
      clk_reopen = rst_n ? clk_reopen + 1 : 0;
      cfg_reopen = rst_cfg_n ? cfg_reopen + 1 : 0;
      if (clk_reopen == 0) begin
        first_sc_ready = 0;
        first_mc_ready = 0;
      end
      if (cfg_reopen == 0) begin
        first_aw_ready = 0;
        first_w_ready = 0;
        first_ar_ready = 0;
      end
      if (clk_reopen >= 1 && clk_reopen <= 5 && !scan_mode) begin
        if (sc_req_ready && first_sc_ready == 0) first_sc_ready = clk_reopen;
        if (mc_rsp_ready && first_mc_ready == 0) first_mc_ready = clk_reopen;
      end
      if (cfg_reopen >= 1 && cfg_reopen <= 6 && !scan_mode) begin
        if (cfg_awready && first_aw_ready == 0) first_aw_ready = cfg_reopen;
        if (cfg_wready && first_w_ready == 0) first_w_ready = cfg_reopen;
        if (cfg_arready && first_ar_ready == 0) first_ar_ready = cfg_reopen;
      end
      // sc_req_ready and mc_rsp_ready in the cycle after edge 3 or 4
      if (clk_reopen == 5 && !scan_mode) begin
        if (first_sc_ready == 0)
          fail("sc_req_ready not high again by the fifth edge after rst_n rose");
        else if (first_sc_ready < 4)
          fail($sformatf("sc_req_ready high again at edge %0d after rst_n rose, expected 4 or 5", first_sc_ready));
        if (first_mc_ready == 0)
          fail("mc_rsp_ready not high again by the fifth edge after rst_n rose");
        else if (first_mc_ready < 4)
          fail($sformatf("mc_rsp_ready high again at edge %0d after rst_n rose, expected 4 or 5", first_mc_ready));
      end
      // the AXI4-Lite readies together, after a cfg_clk edge between edge 3 and edge 5
      if (cfg_reopen == 6 && !scan_mode) begin
        if (first_aw_ready == 0)
          fail("cfg_awready not high again by the sixth edge after rst_cfg_n rose");
        else if (first_aw_ready < 4)
          fail($sformatf("cfg_awready high again at edge %0d after rst_cfg_n rose, expected 4 to 6", first_aw_ready));
        if (first_w_ready != first_aw_ready || first_ar_ready != first_aw_ready)
          fail($sformatf("AXI4-Lite readies reopen apart: cfg_awready %0d, cfg_wready %0d, cfg_arready %0d edges after rst_cfg_n rose",
                         first_aw_ready, first_w_ready, first_ar_ready));
      end

      // R5: cfg_phase is 1 while both resets are on, and alternates otherwise without a break
      if (!rst_n && !rst_cfg_n)
        both_low++;
      else
        both_low = 0;
      since_both = both_low > 0 ? 0 : since_both + 1;
      if (both_low >= 5) begin
        if (!cfg_phase)
          fail("cfg_phase low while both resets are asserted");
        phase_armed = 1;
      end
      if (phase_armed && since_both >= 6 && cfg_phase == last_phase)
        fail($sformatf("cfg_phase did not toggle (stays %0d)", cfg_phase));

      // Outputs on cfg_clk change only on its edges, which end the cycles where cfg_phase is high.
      cfg_quiet = rst_cfg_n ? cfg_quiet + 1 : 0;
      if (phase_armed && cfg_quiet >= 8 && !scan_mode && !last_phase && cfg_outputs != last_cfg_outputs)
        fail($sformatf("AXI4-Lite outputs changed on a clk edge that is not a cfg_clk edge (%h -> %h)",
                       last_cfg_outputs, cfg_outputs));

      // The master changes its own outputs only at those edges too, through resets as well.
      if (phase_armed && !scan_mode && !last_phase && master_outputs !== last_master_outputs)
        fail($sformatf("AXI4-Lite master changed its outputs at an edge that ends a cycle with cfg_phase low (%h -> %h)",
                       last_master_outputs, master_outputs));

      // R3: the PMIC request rises only while the acknowledge is low
      if (pwr_mac_req && !last_req && pwr_mac_ack && !scan_mode && !last_scan_mode)
        fail("pwr_mac_req rose while pwr_mac_ack was still high");

      // R4: scan mode holds the PMIC request high
      if (scan_mode && !pwr_mac_req)
        fail("pwr_mac_req low in scan mode");

      // valid/ready: an offer stays unchanged until it is taken
      clk_quiet = rst_n ? clk_quiet + 1 : 0;
      if (clk_quiet > 2 && !hold_clk && !scan_mode) begin
        if (last_sc_rsp_offer && last_sc_rsp != {sc_rsp_valid, sc_rsp_data, sc_rsp_last, sc_rsp_status})
          fail($sformatf("sc_rsp offer withdrawn or changed before it was taken (valid %0d last %0d status %0d)",
                         sc_rsp_valid, sc_rsp_last, sc_rsp_status));
        if (last_mc_req_offer && last_mc_req != {mc_req_valid, mc_req_write, mc_req_addr, mc_req_data, mc_req_strb,
                                                 mc_req_last})
          fail("mc_req offer withdrawn or changed before it was taken");
      end

      // AXI4-Lite responses
      if (cfg_phase && cfg_bvalid && cfg_bready && cfg_bresp != 2'b00 && !hold_cfg)
        fail($sformatf("write response %0d", cfg_bresp));
    end
    last_sc_rsp_offer = sc_rsp_valid && !sc_rsp_ready;
    last_sc_rsp = {sc_rsp_valid, sc_rsp_data, sc_rsp_last, sc_rsp_status};
    last_mc_req_offer = mc_req_valid && !mc_req_ready;
    last_mc_req = {mc_req_valid, mc_req_write, mc_req_addr, mc_req_data, mc_req_strb, mc_req_last};
    last_phase = cfg_phase;
    last_cfg_outputs = cfg_outputs;
    last_master_outputs = master_outputs;
    last_rst_n = rst_n;
    last_rst_cfg_n = rst_cfg_n;
    last_req = pwr_mac_req;
    last_scan_mode = scan_mode;
  end

  // POWER AND INTERRUPT MONITORS
  bit         req_watch = 0;        // pwr_mac_req must stay up until each accepted request is answered
  logic [15:0] pwr_timeout = 16'h0400;
  logic [15:0] timeout_at_rise;
  longint     req_rise = 0;
  bit         req_clean = 0;        // since pwr_mac_req rose: acknowledge low, no reset, no scan
  bit         req_waiting = 0;      // the same, whatever PWR_TIMEOUT writes came since
  bit         irq_armed = 0;
  logic       irq_level = 1'b0;
  longint     timeouts_checked = 0;
  logic       req_before = 1'b0;

  always @(posedge clk) begin
    quiet_history[cycle % 16] = rst_n && rst_cfg_n && !scan_mode && !hold_clk && !hold_cfg && clk_quiet > 40;
    req_history[cycle % 16] = pwr_mac_req;
    ack_history[cycle % 16] = pwr_mac_ack;

    // PWR_TIMEOUT as written
    if (!rst_cfg_n)
      pwr_timeout = 16'h0400;
    while (u_axi.written.size() > 0) begin
      operation_t done;
      done = u_axi.written.pop_front();
      if (done.addr[11:2] == 10'h101) begin
        if (done.strb[0]) pwr_timeout[7:0] = done.data[7:0];
        if (done.strb[1]) pwr_timeout[15:8] = done.data[15:8];
      end
    end

    if (armed) begin
      // an acknowledge that never comes: pwr_mac_req falls PWR_TIMEOUT + 1 edges after it rose
      if (pwr_mac_req && !req_before) begin
        req_rise = cycle;
        req_clean = !scan_mode && !pwr_mac_ack;
        req_waiting = req_clean;
        timeout_at_rise = pwr_timeout;
      end
      if (pwr_mac_req && (pwr_mac_ack || !rst_n || !rst_cfg_n || scan_mode || pwr_timeout != timeout_at_rise
                          || u_axi.writing_word(12'h404)))
        req_clean = 0;
      if (pwr_mac_req && (pwr_mac_ack || !rst_n || !rst_cfg_n || scan_mode))
        req_waiting = 0;

      // A PWR_TIMEOUT written below the edges already waited ends the wait at once. The bench sees a write
      // after its B transfer, a few edges after it has taken effect.
      if (pwr_mac_req && req_waiting && cycle - req_rise > longint'(pwr_timeout) + 3) begin
        fail($sformatf("pwr_mac_req still high %0d edges after it rose with no acknowledge, PWR_TIMEOUT is %0d",
                       cycle - req_rise, pwr_timeout));
        req_waiting = 0;
      end
      if (!pwr_mac_req && req_before && req_waiting && !req_clean)
        $display("power: acknowledge timeout after %0d edges, PWR_TIMEOUT written during the wait", cycle - req_rise);
      if (!pwr_mac_req && req_before && req_clean) begin
        longint held;
        held = cycle - req_rise;
        if (held != longint'(pwr_timeout) + 1)
          fail($sformatf("pwr_mac_req held %0d edges with no acknowledge, PWR_TIMEOUT is %0d", held, pwr_timeout));
        else
          $display("power: acknowledge timeout after %0d edges, PWR_TIMEOUT %0d", held, pwr_timeout);
        timeouts_checked++;
        req_clean = 0;
      end

      // the lanes stay powered while a request is still waiting for its response
      if (req_watch && !pwr_mac_req && !scan_mode && (u_sc.accepted.size() > 0 || u_sc.current_active)
          && !u_sc.response_seen && !sc_rsp_valid)
        fail("pwr_mac_req fell while a request was still waiting for its response");

      // cfg_irq holds its checked level until something can change it
      if (irq_armed) begin
        if (u_sc.pending.size() > 0 || u_sc.current_active || u_sc.accepted.size() > 0 || u_axi.writing()
            || hold_clk || hold_cfg || !rst_n || !rst_cfg_n || scan_mode || u_pmic.drop_after != 0
            || (u_pmic.no_answer != 0 && pwr_mac_req))
          irq_armed = 0;
        else if (cfg_irq != irq_level) begin
          fail($sformatf("cfg_irq changed to %0d with nothing to change it", cfg_irq));
          irq_armed = 0;
        end
      end
    end
    req_before = pwr_mac_req;
  end

  // WATCHDOG
  longint timeout = 400000;

  always @(posedge clk) begin
    if (cycle > timeout) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", timeout));
      finish_run();
    end
    if (expected.size() > 0 && cycle - last_progress > 30000) begin
      fail($sformatf("watchdog: no response for 30000 cycles, %0d outstanding, oldest request %0d (%0d not offered, %0d accepted)",
                     expected.size(), expected[0].seq, u_sc.pending.size() + u_sc.current_active, u_sc.accepted.size()));
      finish_run();
    end
    if (errors > 40) begin
      $display("too many mismatches, stopping");
      finish_run();
    end
  end

  // RESETS
  // The link partners leave reset with the pin, so each side is flushed the moment its pin is released.
  function automatic void release_clk();
    rst_n = 1'b1;
    score();
    expected.delete();
    u_sc.flush();
    u_mc.flush(1);
    hold_clk = 1'b0;
    last_progress = cycle;
  endfunction

  function automatic void release_cfg();
    rst_cfg_n = 1'b1;
    score();
    register_expected.delete();
    u_axi.flush();
    hold_cfg = 1'b0;
  endfunction

  task automatic apply_reset(int which, int length);
    real offset;
    bit  clk_side;
    bit  cfg_side;
    clk_side = which != 2;
    cfg_side = which != 1;
    score();
    @(posedge clk);
    hold_clk <= clk_side;
    hold_cfg <= cfg_side;
    offset = period_ns * (0.1 + 0.8 * ($urandom_range(1000) / 1000.0));
    #(offset);
    case (which)
      3: begin
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(offset);
        rst_cfg_n = 1'b0;
      end
      4: begin
        rst_cfg_n = 1'b0;
        repeat (2) @(posedge clk);
        #(offset);
        rst_n = 1'b0;
      end
      default: begin
        if (clk_side) rst_n = 1'b0;
        if (cfg_side) rst_cfg_n = 1'b0;
      end
    endcase
    repeat (length) @(posedge clk);
    #(offset);
    if (which == 3 || which == 4) begin
      // overlapping resets release in the order they were asserted
      if (which == 3) release_clk(); else release_cfg();
      repeat (which == 3 ? 3 : 2) @(posedge clk);
      #(offset);
    end
    if (clk_side && !rst_n) release_clk();
    if (cfg_side && !rst_cfg_n) release_cfg();
    armed = 1;
  endtask

  // SCAN SHIFT
  task automatic scan_shift(int cycles);
    @(posedge clk);
    hold_clk <= 1'b1;
    hold_cfg <= 1'b1;
    scan_mode <= 1'b1;
    phase_armed = 0;
    repeat (3) @(posedge clk);
    scan_en <= 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      scan_in <= 8'($urandom);
    end
    @(posedge clk);
    scan_en <= 1'b0;
    repeat (3) @(posedge clk);
    scan_mode <= 1'b0;
    // the divider and every register are unknown until both resets have acted
    phase_armed = 0;
  endtask

  // SCRIPT
  real figures [string];

  task automatic wait_drained(string what);
    longint start;
    start = cycle;
    while (expected.size() > 0 || u_axi.busy() || register_expected.size() > 0 || u_sc.pending.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("%s never drained: %0d responses outstanding", what, expected.size()));
        finish_run();
      end
    end
    @(negedge clk);
    score();
  endtask

  task automatic wait_registers();
    longint start;
    start = cycle;
    while (u_axi.busy()) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail("register access never completed");
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    score();
  endtask

  function automatic real line_rate(int first, int last);
    real by_accept;
    real by_response;
    by_accept = real'(u_sc.accept_last[last] - u_sc.accept_last[first]) / real'(last - first);
    by_response = real'(response_done[last] - response_done[first]) / real'(last - first);
    return by_accept > by_response ? by_accept : by_response;
  endfunction


  // memory comparison after a flush
  logic [511:0] memory_expected [logic [33:0]];
  int           memory_dep [logic [33:0]];
  logic [511:0] memory_alt [logic [33:0]];

  function automatic void compare_memory();
    logic [33:0]  line;
    int           checked;
    checked = 0;
    foreach (u_mc.memory[line_index]) begin
      logic [511:0] want;
      line = line_index;
      if (memory_expected.exists(line)) begin
        want = memory_expected[line];
        if (memory_dep[line] >= 0 && took_alt.exists(memory_dep[line]) && took_alt[memory_dep[line]])
          want = memory_alt[line];
      end else begin
        want = '0;
        if (u_mc.image.exists(line))
          want = u_mc.image[line];
      end
      if (u_mc.memory[line] != want)
        fail($sformatf("memory line %h after flush\n    got      %h\n    expected %h", {line, 6'b0},
                       u_mc.memory[line], want));
      checked++;
    end
    foreach (memory_expected[line_index]) begin
      if (!u_mc.memory.exists(line_index) && memory_expected[line_index] != '0)
        fail($sformatf("memory line %h never written", {line_index, 6'b0}));
    end
    $display("memory: %0d lines compared", checked);
    memory_expected.delete();
    memory_dep.delete();
    memory_alt.delete();
  endfunction

  initial begin
    int      fd;
    string   path;
    string   line;
    string   command;
    int      seed;
    int      stress;
    int      sequence_number;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("stress=%d", stress))
      stress = 0;
    path = {"tests/cases/", test_name, ".vec"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("run %s from %s, clk period %0.3f ns", test_name, path, period_ns);

    // random start: inputs toggle before any reset
    @(posedge clk);
    scramble <= 1'b1;
    repeat (16) @(posedge clk);
    scramble <= 1'b0;
    hold_clk <= 1'b1;
    hold_cfg <= 1'b1;

    sequence_number = 0;
    while (!$feof(fd) && !finished) begin
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      void'($sscanf(line, "%s", command));
      case (command)
        "timeout": void'($sscanf(line, "%s %d", command, timeout));
        "sc": begin
          void'($sscanf(line, "%s %d %d", command, u_sc.gap_pct, u_sc.ready_pct));
          if (stress != 0) begin
            u_sc.gap_pct = 40;
            u_sc.ready_pct = 50;
          end
        end
        "mc": begin
          void'($sscanf(line, "%s %d %d %d %d", command, u_mc.ready_pct, u_mc.valid_pct, u_mc.latency_min,
                        u_mc.latency_max));
          if (stress != 0) begin
            u_mc.ready_pct = 45;
            u_mc.valid_pct = 45;
            u_mc.latency_max = u_mc.latency_max + 30;
          end
        end
        "axi": void'($sscanf(line, "%s %d", command, u_axi.jitter));
        "pmic": void'($sscanf(line, "%s %d %d %d %d", command, u_pmic.up_delay, u_pmic.down_delay,
                              u_pmic.drop_after, u_pmic.no_answer));
        "m": begin
          logic [39:0]  addr;
          logic [511:0] data;
          void'($sscanf(line, "%s %h %h", command, addr, data));
          u_mc.image[addr[39:6]] = data;
          u_mc.memory[addr[39:6]] = data;
        end
        "poke": begin
          logic [39:0]  addr;
          logic [511:0] data;
          void'($sscanf(line, "%s %h %h", command, addr, data));
          u_mc.memory[addr[39:6]] = data;
        end
        "reset": begin
          int which;
          int length;
          void'($sscanf(line, "%s %d %d", command, which, length));
          apply_reset(which, length);
        end
        "w": begin
          operation_t op;
          void'($sscanf(line, "%s %h %h %h", command, op.addr, op.data, op.strb));
          op.kind = 0;
          op.polls = 1;
          u_axi.queue.push_back(op);
        end
        "r": begin
          operation_t       op;
          register_expect_t want;
          void'($sscanf(line, "%s %h %h %h %d %h", command, want.addr, want.data, want.mask, want.dep, want.alt));
          op.kind = 1;
          op.addr = want.addr;
          op.polls = 1;
          register_expected.push_back(want);
          u_axi.queue.push_back(op);
        end
        "u": begin
          operation_t op;
          void'($sscanf(line, "%s %h %h %h %d", command, op.addr, op.mask, op.data, op.polls));
          op.kind = 2;
          u_axi.queue.push_back(op);
        end
        "sync": wait_registers();
        "q": begin
          request_t      request;
          expect_t       want;
          int            opcode;
          int            tag;
          void'($sscanf(line, "%s %d %h %h %h %h %d %h %d %d %d %h", command, opcode, request.addr, tag,
                        request.strb, request.data, want.status, want.data, want.flags, want.dep, want.alt_status,
                        want.alt_data));
          request.opcode = 3'(opcode);
          request.tag = 4'(tag);
          request.probe = (want.flags & FLAG_VERDICT) != 0;
          request.seq = sequence_number;
          want.seq = sequence_number;
          want.opcode = opcode;
          want.addr = request.addr;
          request_tags[sequence_number] = tag;
          sequence_number++;
          expected.push_back(want);
          u_sc.pending.push_back(request);
        end
        "drain": wait_drained("traffic");
        "wait": begin
          int cycles;
          void'($sscanf(line, "%s %d", command, cycles));
          repeat (cycles) @(posedge clk);
        end
        "irq": begin
          int level;
          void'($sscanf(line, "%s %d", command, level));
          wait_registers();
          repeat (8) @(posedge clk);
          if (cfg_irq != 1'(level))
            fail($sformatf("cfg_irq is %0d, expected %0d", cfg_irq, level));
          irq_level = 1'(level);
          irq_armed = 1;
        end
        "req": begin
          int level;
          void'($sscanf(line, "%s %d", command, level));
          wait_registers();
          repeat (4) @(posedge clk);
          if (pwr_mac_req != 1'(level))
            fail($sformatf("pwr_mac_req is %0d, expected %0d", pwr_mac_req, level));
        end
        "check": wait_drained("flush");
        "label": begin
          label = line.substr(6, line.len() - 1);
          while (label.len() > 0 && (label.getc(label.len() - 1) == "\n" || label.getc(label.len() - 1) == " "))
            label = label.substr(0, label.len() - 2);
          $display("%0d %s: %s", cycle, test_name, label);
        end
        "mchold": begin
          int level;
          void'($sscanf(line, "%s %d", command, level));
          u_mc.hold_responses = level != 0;
        end
        "mcwstall": void'($sscanf(line, "%s %d", command, u_mc.write_stall));
        "reqwatch": begin
          int level;
          void'($sscanf(line, "%s %d", command, level));
          req_watch = level != 0;
        end
        "x": begin
          logic [39:0]  addr;
          logic [511:0] data;
          int           dep;
          logic [511:0] alt;
          void'($sscanf(line, "%s %h %h %d %h", command, addr, data, dep, alt));
          memory_expected[addr[39:6]] = data;
          memory_dep[addr[39:6]] = dep;
          memory_alt[addr[39:6]] = alt;
        end
        "endcheck": compare_memory();
        "fig": begin
          string name;
          int    pairs [8];
          int    found;
          real   worst;
          foreach (pairs[i])
            pairs[i] = -1;
          void'($sscanf(line, "%s %s %d %d %d %d %d %d %d %d", command, name, pairs[0], pairs[1], pairs[2],
                        pairs[3], pairs[4], pairs[5], pairs[6], pairs[7]));
          found = 0;
          while (found < 8 && pairs[found] >= 0)
            found++;
          wait_drained("figure");
          worst = 0.0;
          for (int i = 0; i + 1 < found; i += 2) begin
            real rate;
            rate = line_rate(pairs[i], pairs[i + 1]);
            $display("line rate %s over requests %0d..%0d: %0.2f cycles", name, pairs[i], pairs[i + 1], rate);
            if (rate > worst)
              worst = rate;
          end
          figures[name] = worst;
          $display("FIGURE %s %0.2f", name, worst);
        end
        "rate": begin
          string name;
          int    step;
          int    first;
          int    last;
          real   rate;
          void'($sscanf(line, "%s %s %d %d %d", command, name, step, first, last));
          wait_drained("figure");
          // interleaved streams: one line of this stream in every STEP requests
          rate = line_rate(first, last) * step;
          $display("line rate %s over requests %0d..%0d, one in %0d: %0.2f cycles", name, first, last, step, rate);
          figures[name] = rate;
          $display("FIGURE %s %0.2f", name, rate);
        end
        "figmax": begin
          string name;
          real   limit;
          void'($sscanf(line, "%s %s %f", command, name, limit));
          if (!figures.exists(name) || figures[name] > limit)
            fail($sformatf("%s is above %0.2f", name, limit));
        end
        "spacing": begin
          int first;
          int last;
          int period;
          int wrong;
          void'($sscanf(line, "%s %d %d %d", command, first, last, period));
          wait_drained("spacing");
          wrong = 0;
          for (int i = first + 1; i <= last; i++) begin
            if (response_offer[i] - response_offer[i - 1] != period) begin
              if (wrong < 4)
                fail($sformatf("response %0d offered %0d edges after response %0d, spacing %0d expected", i,
                               response_offer[i] - response_offer[i - 1], i - 1, period));
              wrong++;
            end
          end
          $display("spacing: responses %0d..%0d, %0d of %0d intervals not %0d edges", first, last, wrong,
                   last - first, period);
        end
        "behind": begin
          // A line-buffer entry is freed once its response has left the response order, and with sc_rsp_ready
          // held high the response is offered at the next edge. Acceptance reopens at least one edge after the
          // entry is freed, so a request held out until then is accepted after the offer.
          int ahead;
          int behind;
          void'($sscanf(line, "%s %d %d", command, ahead, behind));
          wait_drained("behind");
          if (u_sc.accept_first[behind] <= response_offer[ahead])
            fail($sformatf("request %0d accepted at cycle %0d, before request %0d had left its line-buffer entry (response offered at cycle %0d)",
                           behind, u_sc.accept_first[behind], ahead, response_offer[ahead]));
          else
            $display("request %0d accepted %0d edges after the response of request %0d was offered", behind,
                     u_sc.accept_first[behind] - response_offer[ahead], ahead);
        end
        "span": begin
          string name;
          int    first;
          int    last;
          void'($sscanf(line, "%s %s %d %d", command, name, first, last));
          wait_drained("span");
          $display("FIGURE %s %0d", name, response_done[last] - u_sc.accept_first[first]);
        end
        "mark": begin
          string name;
          void'($sscanf(line, "%s %s", command, name));
          $display("FIGURE %s %0.1f", name, $realtime);
        end
        "combo": begin
          string name;
          void'($sscanf(line, "%s %s", command, name));
          $display("reset combination %s", name);
        end
        "scan": begin
          int cycles;
          void'($sscanf(line, "%s %d", command, cycles));
          wait_drained("scan");
          scan_shift(cycles);
        end
        "end": begin
          wait_drained("end");
          repeat (20) @(posedge clk);
          score();
          if (expected.size() != 0)
            fail($sformatf("%0d responses missing at the end", expected.size()));
          $display("%0d responses checked, %0d of them with the other outcome of a race", answered, took_alt.num());
          finish_run();
        end
        default: begin
          fail($sformatf("unknown vector command '%s'", command));
          finish_run();
        end
      endcase
    end
    if (!finished) begin
      fail("vector file ended without 'end'");
      finish_run();
    end
  end

endmodule
