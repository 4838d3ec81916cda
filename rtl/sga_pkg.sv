package sga_pkg;

  // sizing
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int WINDOW_SLOTS = 16;
  localparam int VOQ_DEPTH = 4;
  localparam int DMA_VOQ_DEPTH = 2;
  localparam int DMA_READ_SLOTS = 2;
  localparam int BIST_LATENCY = 8;

  // widths
  localparam int CLUSTERS = 4;
  localparam int CHANNELS = 4;
  localparam int CELL_BITS = 10;
  localparam int ADDR_BITS = 11;
  localparam int ROW_BITS = 9;
  localparam int TAG_BITS = 8;
  localparam int CMD_TAG_BITS = 5;
  localparam int DMA_TAG_BITS = 4;

  // command ops
  localparam logic [2:0] OP_READ = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_LINK_WRITE = 3'd2;
  localparam logic [2:0] OP_LINK_READ = 3'd3;

  // push status
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_CHAIN_END = 2'd1;
  localparam logic [1:0] STATUS_ILLEGAL = 2'd2;

endpackage
