// Nasturtium-PLF shared definitions

package plf_pkg;

  // Domain sizes
  localparam int PEERS = 64;
  localparam int PEER_W = 6;
  localparam int EPOCH_W = 4;
  localparam int GROUPS = 4;
  localparam int SCAN_CHAINS = 8;

  // Table entries per slice, set after the first synthesis
  localparam int ENTRIES = 96;

  // Header widths
  localparam int REQ_W = 128;
  localparam int RSP_W = 96;

  // Request header fields
  localparam int REQ_OP_LO = 0;
  localparam int REQ_TAG_LO = 4;
  localparam int REQ_RET_LO = 16;
  localparam int REQ_PEER_LO = 32;
  localparam int REQ_EPOCH_LO = 38;
  localparam int REQ_INDEX_LO = 42;
  localparam int REQ_ADDR_LO = 64;
  localparam int REQ_REGION_LO = 104;
  localparam int TAG_W = 12;
  localparam int RET_W = 16;
  localparam int ADDR_W = 48;
  localparam int INDEX_W = 7;

  // Request opcodes
  localparam logic [1:0] OP_LOAD = 2'd0;
  localparam logic [1:0] OP_STORE = 2'd1;
  localparam logic [1:0] OP_ATOMIC = 2'd2;

  // North response fields
  localparam int RSP_STATUS_LO = 0;
  localparam int RSP_TAG_LO = 4;
  localparam int RSP_RET_LO = 16;
  localparam int RSP_DATA_LO = 32;

  // South response fields
  localparam int XRSP_STATUS_LO = 0;
  localparam int XRSP_INDEX_LO = 4;
  localparam int XRSP_PEER_LO = 16;
  localparam int XRSP_EPOCH_LO = 22;
  localparam int XRSP_DATA_LO = 32;

  // Slice-made response status
  localparam logic [3:0] STATUS_FENCED = 4'd8;
  localparam logic [3:0] STATUS_RETIRED = 4'd9;
  localparam logic [3:0] STATUS_REFUSED = 4'd10;
  localparam logic [3:0] STATUS_PAYLOAD = 4'd11;

  // Region map word
  localparam int MAP_ENABLE = 0;
  localparam int MAP_READ = 1;
  localparam int MAP_WRITE = 2;
  localparam int MAP_ATOMIC = 3;
  localparam int MAP_REMOTE = 4;
  localparam int MAP_PEER_LO = 5;

  // Configuration word addresses in a slice
  localparam logic [11:0] SLICE_REG_BASE = 12'h100;
  localparam logic [2:0] SLICE_STATUS = 3'd0;
  localparam logic [2:0] SLICE_STALE_COUNT = 3'd1;
  localparam logic [2:0] SLICE_DROP_COUNT = 3'd2;
  localparam logic [2:0] SLICE_ECC_SINGLE_COUNT = 3'd3;
  localparam logic [2:0] SLICE_ECC_DOUBLE_COUNT = 3'd4;
  localparam logic [2:0] SLICE_POISON = 3'd5;
  localparam logic [2:0] SLICE_IN_USE = 3'd6;
  localparam logic [2:0] SLICE_ECC_INJECT = 3'd7;

  // Configuration word addresses in the pruner
  localparam logic [11:0] PRUNER_REG_BASE = 12'h800;
  localparam logic [2:0] PRUNER_STATUS = 3'd0;
  localparam logic [2:0] PRUNER_DROP_COUNT = 3'd1;
  localparam logic [2:0] PRUNER_OPEN_LO = 3'd2;
  localparam logic [2:0] PRUNER_OPEN_HI = 3'd3;
  localparam logic [2:0] PRUNER_SWEEP_COUNT = 3'd4;

  // Quiet time reset value, the longest it can be
  localparam logic [15:0] QUIET_RESET = 16'hFFFF;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1000;
  localparam logic [31:0] ID_VALUE = 32'h504C4601;

  // Timebase
  localparam int REF_CYCLES_PER_TICK = 100;

endpackage
