// Scheduler parameters

package sched_pkg;

  // window and tags
  localparam int ENTRIES = 32;
  localparam int TAG_W = 8;
  localparam int TAGS = 1 << TAG_W;
  localparam int PAYLOAD_W = 48;

  // operation and issue word
  localparam int OP_W = 80;
  localparam int WORD_W = 72;
  localparam int OP_DST_LSB = 48;
  localparam int OP_SRC0_LSB = 56;
  localparam int OP_SRC1_LSB = 64;
  localparam int OP_PORT_LSB = 72;
  localparam int OP_DST_VALID = 75;
  localparam int OP_SRC0_VALID = 76;
  localparam int OP_SRC1_VALID = 77;
  localparam int OP_SINGLE = 78;
  localparam int OP_CONFIG = 79;

  // block shape
  localparam int SLOTS = 6;
  localparam int CONFIG_SLOT = 5;
  localparam int PORTS = 8;
  localparam int HALF = 4;
  localparam int CPL = 4;
  localparam int WRITE_PORTS = 2;

  // bus indices as a tile sees them: own, three peers, four far
  localparam int LOCAL_BUSES = 8;
  localparam int NEAR_BUSES = 4;

  // configuration word in the payload of a packet
  localparam int CFG_POLICY = 8;
  localparam int CFG_ISOLATE = 9;
  localparam int CFG_VRESET = 10;

  // scan chains
  localparam int TILE_CHAINS = 2;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = PORTS * TILE_CHAINS + TOP_CHAINS;

  // credit and occupancy counters hold 0 to ENTRIES
  localparam int COUNT_W = $clog2(ENTRIES + 1);

endpackage
