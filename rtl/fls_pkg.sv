// Quthing-FLS shared constants
package fls_pkg;

  // links and partitions
  localparam int LINKS = 64;
  localparam int PARTS = 4;
  localparam int PART_LINKS = 16;
  localparam int LANES = 2;

  // header fields
  localparam int HDR_W = 24;
  localparam int TYPE_UNICAST = 0;
  localparam int TYPE_MULTICAST = 1;

  // levels and counters
  localparam int LEVEL_W = 4;
  localparam int DEPTH_W = 10;

  // Multicast request slots per partition lane at the top, equal to the lane's
  // credits. A credit comes back within six cycles of its grant when the
  // request is served at once, and six more slots cover requests that wait
  // for a busy macro, so one lane keeps up one request a cycle.
  localparam int MC_LANE_SLOTS = 12;

  // lookup partition
  localparam int BANKS = 8;
  localparam int BANK_QUEUE = 4;
  localparam int ROW_W = 8;
  localparam int SRC_W = 4;
  localparam int TYPE_W = 4;
  localparam int TAG_W = 8;
  localparam int GROUP_W = 12;
  localparam int LINK_W = 6;
  localparam int META_W = 1 + TYPE_W + SRC_W + TAG_W;
  localparam int ENTRY_W = ROW_W + META_W;

  // scan chains
  localparam int PART_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 20;
  localparam int SCAN_CHAINS = PARTS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // top level
  localparam int CLOCK_SLOTS = 4;
  localparam int TOP_LANES = PARTS * LANES;
  localparam int MC_PORTS = 4;
  localparam int MC_MACROS = 4;
  localparam int MC_ROW_W = 256;
  localparam int CFG_W = 32;
  localparam int OPCODE_REACH = 1;
  localparam int OPCODE_MC_ROW = 2;
  localparam int OPCODE_SHIFT = 3;

endpackage
