package vmu_pkg;

  // Sizes
  localparam int REQ_DEPTH = 9;
  localparam int MERGE_DEPTH = 4;
  localparam int MISS_ENTRIES = 8;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 64;

  // Address fields
  localparam int VA_BITS = 39;
  localparam int PA_BITS = 40;
  localparam int VTAG_BITS = 27;
  localparam int PPN_BITS = 28;
  localparam int SET_BITS = 6;
  localparam int QIDX_BITS = 5;
  localparam int ENTRY_BITS = 3;
  localparam int VL_BITS = 10;
  localparam int INDEX_BITS = 9;

  // Bank and top handshake timing
  localparam int FILL_LEAD = 3;
  localparam int PROT_LATENCY = 2;
  localparam int MISS_ACK_LATENCY = 2;

  // Command codes
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_FLUSH = 2'd2;

  localparam logic [1:0] MODE_UNIT = 2'd0;
  localparam logic [1:0] MODE_STRIDED = 2'd1;
  localparam logic [1:0] MODE_INDEXED = 2'd2;

  // Completion and response status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_PAGE_FAULT = 2'd1;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_MISALIGNED = 2'd3;

  // Broadcast kinds on fill_kind
  localparam logic [2:0] FILL_REFILL = 3'd0;
  localparam logic [2:0] FILL_RETAG = 3'd1;
  localparam logic [2:0] FILL_RESOLVE = 3'd2;
  localparam logic [2:0] FILL_FAULT = 3'd3;
  localparam logic [2:0] FILL_BUS_ERROR = 3'd4;
  localparam logic [2:0] FILL_UPDATE = 3'd5;
  localparam logic [2:0] FILL_CLEAR = 3'd6;

endpackage
