// Types shared by the modules of kabru_core.
package kabru_core_pkg;

  localparam int ENTRIES = 16;       // line-buffer entries
  localparam int RECORDS = 32;       // response records in flight
  localparam int ROUTES  = 16;       // memory-controller requests awaiting their response
  localparam int PASSES  = 8;        // lane passes dispatched and not yet retired
  localparam int ORDERS  = 8;        // requests between region match and their last verdict
  localparam int ORDER_BITS = 3;

  // LOOKUP SLOT KINDS
  localparam logic [1:0] SLOT_NULL   = 2'd0;
  localparam logic [1:0] SLOT_COLOR  = 2'd1;
  localparam logic [1:0] SLOT_MAC    = 2'd2;
  localparam logic [1:0] SLOT_RESULT = 2'd3;

  // IN-ORDER MEMORY OPERATIONS
  localparam logic [1:0] ISSUE_STREAM = 2'd0;  // tag-only read, data to the response link
  localparam logic [1:0] ISSUE_ENTRY  = 2'd1;  // MAC read, data into the entry
  localparam logic [1:0] ISSUE_MERGE  = 2'd2;  // old line of a partial MAC write
  localparam logic [1:0] ISSUE_WRITE  = 2'd3;

  // RESPONSE ROUTES
  localparam logic [2:0] ROUTE_STREAM = 3'd0;
  localparam logic [2:0] ROUTE_ENTRY  = 3'd1;
  localparam logic [2:0] ROUTE_MERGE  = 3'd2;
  localparam logic [2:0] ROUTE_ACK    = 3'd3;
  localparam logic [2:0] ROUTE_FILL   = 3'd4;

  typedef struct packed {
    logic [2:0]  opcode;
    logic [33:0] line;       // addr[39:6]
    logic [3:0]  ptr_tag;
    logic [3:0]  touched;    // granules touched; TAG_WRITE carries strb[3:0] here
    logic        full;       // all 64 byte strobes set
    logic [15:0] colors;     // TAG_WRITE data[15:0]
    logic [3:0]  entry;
  } request_t;

  typedef struct packed {
    request_t    req;
    logic [1:0]  status;     // OKAY, ERROR or INTEGRITY_FAULT (refused) as decided at region match
    logic        tag_en;     // takes a color slot
    logic        mac_en;     // takes a MAC slot and a lane pass
    logic [2:0]  order;      // request order number, modulo ORDERS
  } payload_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic        last;       // last slot of its request
    logic        second;     // a MAC slot of the same request follows this color slot
    logic [5:0]  set;
    logic [27:0] tag;
    logic        beat;
    logic [3:0]  field;      // 16-bit color field, or 64-bit MAC field in [1:0]
    logic        update;     // color slot that rewrites colors
    logic [5:0]  mac_set;
    logic [27:0] mac_tag;
    payload_t    pay;
  } slot_t;

  typedef struct packed {
    logic        commit;     // 1 MAC write commit, 0 MAC read compare
    logic [3:0]  entry;
    logic [5:0]  set;
    logic [1:0]  way;
    logic        beat;
    logic [1:0]  field;
    logic [63:0] mac;
  } result_t;

endpackage
