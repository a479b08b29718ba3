`timescale 1ns/1ps

module kabru_tb_axi
  import kabru_tb_pkg::*;
(
  input  logic        clk,
  input  longint      cycle,
  input  logic        hold,
  input  logic        scramble,
  input  logic        cfg_phase,
  output logic        cfg_awvalid,
  input  logic        cfg_awready,
  output logic [11:0] cfg_awaddr,
  output logic        cfg_wvalid,
  input  logic        cfg_wready,
  output logic [31:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_bvalid,
  output logic        cfg_bready,
  input  logic [1:0]  cfg_bresp,
  output logic        cfg_arvalid,
  input  logic        cfg_arready,
  output logic [11:0] cfg_araddr,
  input  logic        cfg_rvalid,
  output logic        cfg_rready,
  input  logic [31:0] cfg_rdata,
  input  logic [1:0]  cfg_rresp
);

  localparam int WRITE = 0;
  localparam int READ  = 1;
  localparam int UNTIL = 2;

  typedef enum int {IDLE, DELAY, ADDRESS, RESPONSE, READ_ADDRESS, READ_DATA} state_t;

  operation_t queue [$];
  result_t    results [$];
  observed_t  observed [$];      // every completed read, polls included
  operation_t written [$];       // every completed write
  longint     ar_cycle;
  operation_t current;
  state_t     state = IDLE;
  int         delay;
  int         jitter = 2;
  bit         trace = 0;

  initial trace = $test$plusargs("trace");
  int         faults = 0;
  int         polls_left;
  bit         aw_done;
  bit         w_done;
  bit         w_first;
  longint     cfg_edge = 0;      // cfg_clk edges seen
  longint     handshake_edge;    // edge of the later of the AW and W transfers
  bit         b_seen;
  bit         dropping = 0;      // offers held through a reset, still to be withdrawn

  function automatic bit busy();
    return state != IDLE || queue.size() > 0;
  endfunction

  function automatic bit writing();
    return (state != IDLE && current.kind == WRITE) || (queue.size() > 0 && queue[0].kind == WRITE);
  endfunction

  // a write to this word is under way and not yet in written
  function automatic bit writing_word(logic [11:0] addr);
    return state != IDLE && current.kind == WRITE && current.addr[11:2] == addr[11:2];
  endfunction

  // Called as the reset pin rises, between two edges, so the held offers end at the next cfg_clk edge.
  function automatic void flush();
    queue.delete();
    state = IDLE;
    dropping = 1;
  endfunction

  function automatic void complain(string text);
    faults++;
    $display("MISMATCH register link at cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_bready = 1'b0;
    cfg_rready = 1'b0;
  end

  always @(posedge clk) begin
    if (scramble) begin
      cfg_awvalid <= 1'($urandom);
      cfg_awaddr  <= 12'($urandom);
      cfg_wvalid  <= 1'($urandom);
      cfg_wdata   <= $urandom;
      cfg_wstrb   <= 4'($urandom);
      cfg_arvalid <= 1'($urandom);
      cfg_araddr  <= 12'($urandom);
      cfg_bready  <= 1'($urandom);
      cfg_rready  <= 1'($urandom);
    end else if (!cfg_phase) begin
      // The master samples the slave and changes its own outputs only at cfg_clk edges, which end the cycles
      // with cfg_phase high.
    end else if (hold) begin
      // Offer every channel through the reset; no handshake may complete. Most held writes go to clk-domain
      // registers with write-one actions (syndrome clear, flush, power fault clear), because their effect outlives
      // a cfg_clk reset and so shows a write that the block took without a handshake.
      if (!cfg_awvalid) begin
        cfg_awvalid <= 1'b1;
        case ($urandom_range(3))
          0: cfg_awaddr <= 12'h200;
          1: cfg_awaddr <= 12'h300;
          2: cfg_awaddr <= 12'h408;
          default: cfg_awaddr <= 12'($urandom);
        endcase
      end
      if (!cfg_wvalid) begin
        cfg_wvalid <= 1'b1;
        cfg_wdata  <= $urandom | 32'h11;
        cfg_wstrb  <= 4'hF;
      end
      if (!cfg_arvalid) begin
        cfg_arvalid <= 1'b1;
        cfg_araddr  <= 12'($urandom);
      end
      cfg_bready <= 1'b1;
      cfg_rready <= 1'b1;
    end else if (dropping) begin
      cfg_edge++;
      cfg_awvalid <= 1'b0;
      cfg_wvalid  <= 1'b0;
      cfg_arvalid <= 1'b0;
      dropping = 0;
    end else begin
      cfg_edge++;

      // the slave takes one write and one read at a time
      if (state inside {ADDRESS, RESPONSE} && aw_done && cfg_awready)
        complain("cfg_awready high between the AW transfer and the B transfer");
      if (state inside {ADDRESS, RESPONSE} && w_done && cfg_wready)
        complain("cfg_wready high between the W transfer and the B transfer");
      if (state == READ_DATA && cfg_arready)
        complain("cfg_arready high between the AR transfer and the R transfer");
      case (state)
        IDLE: begin
          if (queue.size() > 0) begin
            current = queue.pop_front();
            delay = $urandom_range(jitter, 0);
            polls_left = current.polls;
            state = DELAY;
          end
        end
        DELAY: ;
        ADDRESS: begin
          if (cfg_awvalid && cfg_awready) begin
            aw_done = 1;
            cfg_awvalid <= 1'b0;
            if (!w_done && w_first == 0) begin
              cfg_wvalid <= 1'b1;
            end
          end
          if (cfg_wvalid && cfg_wready) begin
            w_done = 1;
            cfg_wvalid <= 1'b0;
            if (!aw_done && w_first == 1) begin
              cfg_awvalid <= 1'b1;
            end
          end
          if (aw_done && w_done) begin
            handshake_edge = cfg_edge;
            b_seen = 0;
            state = RESPONSE;
          end
        end
        RESPONSE: begin
          // the write commits, and cfg_bvalid rises, at the second cfg_clk edge after the handshake
          if (cfg_bvalid && !b_seen) begin
            b_seen = 1;
            if (cfg_edge - handshake_edge != 3)
              complain($sformatf("cfg_bvalid for %h first seen %0d cfg_clk edges after the AW and W transfers, expected 3",
                                 current.addr, cfg_edge - handshake_edge));
          end
          if (cfg_bvalid && cfg_bready) begin
            if (cfg_bresp != 2'b00)
              complain($sformatf("write response %0d for %h", cfg_bresp, current.addr));
            if (trace)
              $display("%0d axi write %h = %h strobes %h", cycle, current.addr, current.data, current.strb);
            written.push_back(current);
            state = IDLE;
          end
        end
        READ_ADDRESS: begin
          if (cfg_arvalid && cfg_arready) begin
            ar_cycle = cycle;
            cfg_arvalid <= 1'b0;
            state = READ_DATA;
          end
        end
        READ_DATA: begin
          if (cfg_rvalid && cfg_rready) begin
            if (cfg_rresp != 2'b00)
              complain($sformatf("read response %0d for %h", cfg_rresp, current.addr));
            if (trace)
              $display("%0d axi read %h = %h", cycle, current.addr, cfg_rdata);
            observed.push_back('{addr: current.addr, data: cfg_rdata, ar_cycle: ar_cycle});
            if (current.kind == READ) begin
              results.push_back('{addr: current.addr, data: cfg_rdata});
              state = IDLE;
            end else if ((cfg_rdata & current.mask) == current.data) begin
              state = IDLE;
            end else if (polls_left <= 1) begin
              complain($sformatf("register %h read %h, never reached %h under mask %h", current.addr, cfg_rdata,
                                 current.data, current.mask));
              state = IDLE;
            end else begin
              polls_left--;
              delay = 1;
              state = DELAY;
            end
          end
        end
        default: state = IDLE;
      endcase

      if (state == DELAY) begin
        if (delay > 0)
          delay--;
        else
          launch();
      end
      if (!cfg_awvalid && state != ADDRESS)
        cfg_awaddr <= 12'($urandom);
      if (!cfg_arvalid && state != READ_ADDRESS)
        cfg_araddr <= 12'($urandom);
      if (!cfg_wvalid && state != ADDRESS) begin
        cfg_wdata <= $urandom;
        cfg_wstrb <= 4'($urandom);
      end
      cfg_bready <= 1'($urandom);
      cfg_rready <= 1'($urandom);
    end
  end

  task automatic launch();
    if (current.kind == WRITE) begin
      aw_done = 0;
      w_done = 0;
      w_first = 1'($urandom);
      cfg_awaddr <= current.addr;
      cfg_wdata  <= current.data;
      cfg_wstrb  <= current.strb;
      if ($urandom_range(2) == 0) begin
        cfg_awvalid <= 1'b1;
        cfg_wvalid  <= 1'b1;
      end else if (w_first) begin
        cfg_wvalid <= 1'b1;
      end else begin
        cfg_awvalid <= 1'b1;
      end
      state = ADDRESS;
    end else begin
      cfg_araddr  <= current.addr;
      cfg_arvalid <= 1'b1;
      state = READ_ADDRESS;
    end
  endtask

endmodule
