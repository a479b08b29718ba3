`timescale 1ns/1ps

module kabru_tb_mc (
  input  logic         clk,
  input  longint       cycle,
  input  logic         hold,
  input  logic         scramble,
  input  logic         mc_req_valid,
  output logic         mc_req_ready,
  input  logic         mc_req_write,
  input  logic [39:0]  mc_req_addr,
  input  logic [255:0] mc_req_data,
  input  logic [31:0]  mc_req_strb,
  input  logic         mc_req_last,
  output logic         mc_rsp_valid,
  input  logic         mc_rsp_ready,
  output logic [255:0] mc_rsp_data,
  output logic         mc_rsp_last
);

  typedef struct {
    bit           write;
    logic [511:0] data;
    longint       ready_at;
  } response_t;

  logic [511:0] memory [logic [33:0]];
  logic [511:0] image [logic [33:0]];
  int           reads [logic [33:0]];
  int           writes [logic [33:0]];
  response_t    queue [$];
  int           faults = 0;
  int           awaiting;
  bit           offered_at_limit = 0;   // a new request offered while 16 await their response
  bit           over_limit = 0;         // more requests await their response than the link allows

  int ready_pct = 100;
  bit trace = 0;

  initial trace = $test$plusargs("trace");
  int valid_pct = 100;
  int latency_min = 8;
  int latency_max = 8;
  bit hold_responses = 0;   // no response beat is offered while set
  int write_stall = 0;      // cycles that the first beat of each write waits for ready
  int stall_count = 0;

  // write assembly
  bit           write_open;
  logic [33:0]  write_line;
  logic [511:0] write_data;
  logic [63:0]  write_strb;
  longint       last_ready_at = 0;

  // response driver
  bit           offering;
  int           offer_beat;

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] peek(logic [33:0] line);
    // The simulator may read a missing key ahead of the test, which inserts it with a random default.
    if (memory.exists(line))
      return memory[line];
    return '0;
  endfunction

  function automatic void flush(bit reload);
    queue.delete();
    write_open = 0;
    offering = 0;
    offer_beat = 0;
    last_ready_at = 0;
    offered_at_limit = 0;
    over_limit = 0;
    if (reload) begin
      memory.delete();
      foreach (image[line])
        memory[line] = image[line];
    end
  endfunction

  function automatic void complain(string text);
    faults++;
    $display("MISMATCH memory link at cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    mc_req_ready = 1'b0;
    mc_rsp_valid = 1'b0;
    write_open = 0;
    offering = 0;
  end

  always @(posedge clk) begin
    if (scramble) begin
      mc_req_ready <= 1'b0;
      mc_rsp_valid <= 1'($urandom);
      mc_rsp_data  <= random_beat();
      mc_rsp_last  <= 1'($urandom);
    end else if (hold) begin
      // offer a response and take requests while the reset is on; the pins must not complete either
      mc_req_ready <= 1'b1;
      mc_rsp_valid <= 1'b1;
      mc_rsp_data  <= random_beat();
      mc_rsp_last  <= 1'($urandom);
    end else begin
      // AWAITING RESPONSES
      // A request awaits its response from the transfer of its first beat to that of its response's last
      // beat, so an open write counts beside the queue. The count is the one that stood in the cycle ending here.
      awaiting = queue.size() + int'(write_open);
      if (mc_req_valid && !write_open && awaiting >= 16) begin
        if (!offered_at_limit)
          complain($sformatf("mc_req_valid high for a new request to %h while %0d requests await their response",
                             mc_req_addr, awaiting));
        offered_at_limit = 1;
      end else begin
        offered_at_limit = 0;
      end
      if (awaiting > 16 && !over_limit)
        complain($sformatf("%0d requests await their response, at most 16 allowed", awaiting));
      over_limit = awaiting > 16;

      // REQUESTS
      if (mc_req_valid && mc_req_ready) begin
        int latency;
        latency = $urandom_range(latency_max, latency_min);
        if (mc_req_addr[5:0] != 0)
          complain($sformatf("request address %h is not line aligned", mc_req_addr));
        if (!mc_req_write && mc_req_strb != 0)
          complain($sformatf("read of %h with strobes %h", mc_req_addr, mc_req_strb));
        if (write_open && mc_req_addr[39:6] != write_line)
          complain($sformatf("second write beat to %h, first beat to %h", mc_req_addr, {write_line, 6'b0}));
        if (!write_open) begin
          if (mc_req_write) begin
            if (mc_req_last)
              complain($sformatf("write to %h has one beat", mc_req_addr));
            write_open = 1;
            write_line = mc_req_addr[39:6];
            write_data[255:0] = mc_req_data;
            write_strb[31:0] = mc_req_strb;
          end else begin
            response_t entry;
            if (!mc_req_last)
              complain($sformatf("read of %h without last", mc_req_addr));
            entry.write = 0;
            entry.data = peek(mc_req_addr[39:6]);
            if (trace)
              $display("%0d mc read %h", cycle, mc_req_addr);
            entry.ready_at = cycle + latency > last_ready_at ? cycle + latency : last_ready_at;
            last_ready_at = entry.ready_at;
            queue.push_back(entry);
            if (reads.exists(mc_req_addr[39:6]))
              reads[mc_req_addr[39:6]] = reads[mc_req_addr[39:6]] + 1;
            else
              reads[mc_req_addr[39:6]] = 1;
          end
        end else begin
          response_t entry;
          logic [511:0] line;
          if (!mc_req_write || !mc_req_last)
            complain("second write beat without write and last");
          write_data[511:256] = mc_req_data;
          write_strb[63:32] = mc_req_strb;
          line = peek(write_line);
          for (int i = 0; i < 64; i++)
            if (write_strb[i])
              line[8*i +: 8] = write_data[8*i +: 8];
          memory[write_line] = line;
          if (trace)
            $display("%0d mc write %h strb %h", cycle, {write_line, 6'b0}, write_strb);
          if (writes.exists(write_line))
            writes[write_line] = writes[write_line] + 1;
          else
            writes[write_line] = 1;
          write_open = 0;
          entry.write = 1;
          entry.data = '0;
          entry.ready_at = cycle + latency > last_ready_at ? cycle + latency : last_ready_at;
          last_ready_at = entry.ready_at;
          queue.push_back(entry);
        end
      end
      if (write_stall == 0) begin
        mc_req_ready <= $urandom_range(99) < ready_pct;
      end else if (mc_req_valid && !mc_req_ready) begin
        // a beat is offered and not taken: a read or a second beat goes at once, a write waits out the stall
        if (!mc_req_write || write_open) begin
          mc_req_ready <= 1'b1;
        end else begin
          stall_count++;
          mc_req_ready <= stall_count >= write_stall;
        end
      end else begin
        stall_count = 0;
        mc_req_ready <= write_open;
      end

      // RESPONSES
      if (mc_rsp_valid && mc_rsp_ready && offering) begin
        if (queue[0].write || offer_beat == 1) begin
          void'(queue.pop_front());
          offer_beat = 0;
        end else begin
          offer_beat = 1;
        end
        offering = 0;
      end
      if (mc_rsp_valid && !mc_rsp_ready && offering) begin
        // an offered beat stays until it is taken
      end else if (queue.size() > 0 && queue[0].ready_at <= cycle && !hold_responses
                   && $urandom_range(99) < valid_pct) begin
        offering = 1;
        mc_rsp_valid <= 1'b1;
        mc_rsp_data  <= queue[0].write ? random_beat() : queue[0].data[256*offer_beat +: 256];
        mc_rsp_last  <= queue[0].write || offer_beat == 1;
      end else begin
        offering = 0;
        mc_rsp_valid <= 1'b0;
        mc_rsp_data  <= random_beat();
        mc_rsp_last  <= 1'($urandom);
      end
    end
  end

endmodule
