package sre_pkg;

  // sizes
  localparam int LANES = 16;
  localparam int PARTITIONS = 8;
  localparam int CHAIN_LENGTH = 512;
  localparam int WORD_BITS = 8 * LANES;
  localparam int PART_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 16;
  localparam int SCAN_PORTS = PARTITIONS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // buffer depths that set the credits
  localparam int OUT_BUFFER_WORDS = 8;
  localparam int IN_FIFO_WORDS = 256;

  // partition commands
  localparam logic [2:0] CMD_NONE = 3'd0;
  localparam logic [2:0] CMD_SNAPSHOT = 3'd1;
  localparam logic [2:0] CMD_RESTORE = 3'd2;
  localparam logic [2:0] CMD_ROLLBACK = 3'd3;
  localparam logic [2:0] CMD_INVALIDATE = 3'd4;
  localparam logic [2:0] CMD_ABORT = 3'd5;

  // stream words
  localparam logic [15:0] SNAP_MAGIC = 16'h5352;
  localparam logic [7:0] SNAP_VERSION = 8'h01;
  localparam logic [15:0] HEADER_CHECK_BASE = 16'hC3A5;
  localparam logic [31:0] ENGINE_ID = 32'h5352_4501;

endpackage
