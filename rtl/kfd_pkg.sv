package kfd_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int LANE_BITS = 2;
  localparam int ENGINES = 4;
  localparam int SLOTS = 8;
  localparam int LANDMARKS = 5;

  // tile and window geometry
  localparam int TILE_SIZE = 64;
  localparam int TILE_WORDS = 256;
  localparam int WINDOW_SIZE = 24;
  localparam int WINDOW_BEATS = 36;
  localparam int ORIGIN_MAX = 40;
  localparam int COARSE_STEP = 4;
  localparam int FINE_STEP = 2;
  localparam int COARSE_WINDOWS = 121;

  // refinement engine: windows in the late lane, and merge tiles of eight clusters each, whose sums lie in the
  // window buffer words above the windows
  localparam int LATE_WINDOWS = 5;
  localparam int MERGE_TILES = 8;
  localparam int MERGE_CLUSTERS = 8;
  localparam int CLUSTER_BASE = LATE_WINDOWS * WINDOW_BEATS;

  // model sizes
  localparam int EARLY_TREES = 64;
  localparam int LATE_TREES = 128;
  localparam int NODES_PER_TREE = 7;
  localparam int NODE_BITS = 35;
  localparam int LEAF_BITS = 64;
  localparam int STAGES = 16;
  localparam int SCORE_BITS = 22;
  localparam int LEAF_SCORE_BITS = 14;
  localparam int OFFSET_BITS = 5;
  localparam int COORD_BITS = 7;
  localparam int COORD_MAX = 95;
  localparam int THRESHOLD_BITS = 9;

  // link widths
  localparam int DATA_BITS = 128;
  localparam int HIT_BITS = 16;
  localparam int CFG_ADDR_BITS = 16;
  localparam int CFG_DATA_BITS = 32;

  // a link receiver drops ready while it has room for fewer than this many beats
  localparam int LINK_SLACK = 4;

  // tile_kind
  localparam logic [1:0] TILE_BEAT = 2'd0;
  localparam logic [1:0] TILE_WINDOW = 2'd1;
  localparam logic [1:0] TILE_END_COARSE = 2'd2;
  localparam logic [1:0] TILE_END_WINDOWS = 2'd3;

  // tile_data of a command (every kind but TILE_BEAT)
  localparam int CMD_X_LSB = 0;
  localparam int CMD_Y_LSB = 6;
  localparam int CMD_FINE = 12;
  localparam int CMD_TILE_LSB = 16;
  localparam int CMD_LEVEL_LSB = 32;

  // hit_data
  localparam logic [1:0] HIT_HIT = 2'd1;
  localparam logic [1:0] HIT_COARSE_DONE = 2'd2;
  localparam logic [1:0] HIT_LANE_DONE = 2'd3;
  localparam int HIT_X_LSB = 0;
  localparam int HIT_Y_LSB = 6;
  localparam int HIT_KIND_LSB = 12;
  localparam int HIT_LANE_LSB = 14;

  // surv_kind
  localparam logic [1:0] SURV_HEADER = 2'd0;
  localparam logic [1:0] SURV_PIXELS = 2'd1;
  localparam logic [1:0] SURV_TILE_END = 2'd2;

  // survivor header; landmark j has x at 14j and y at 14j+7
  localparam int HDR_LANDMARK_LSB = 0;
  localparam int HDR_SCORE_LSB = 70;
  localparam int HDR_X_LSB = 92;
  localparam int HDR_Y_LSB = 98;
  localparam int HDR_FINE = 104;
  localparam int HDR_LEVEL_LSB = 105;
  localparam int HDR_TILE_LSB = 109;

  // tile-end record
  localparam int END_TILE_LSB = 0;
  localparam int END_LEVEL_LSB = 16;

  // detection record; landmark j has x at 64+12j and y at 70+12j, 5.1 fixed point
  localparam int DET_TILE_LSB = 0;
  localparam int DET_LEVEL_LSB = 16;
  localparam int DET_COUNT_LSB = 20;
  localparam int DET_SCORE_LSB = 26;
  localparam int DET_X_LSB = 48;
  localparam int DET_Y_LSB = 56;
  localparam int DET_LANDMARK_LSB = 64;
  localparam int DET_EVICTED = 127;

  // tree node fields
  localparam int NODE_P0_LANDMARK_LSB = 0;
  localparam int NODE_P0_DX_LSB = 3;
  localparam int NODE_P0_DY_LSB = 8;
  localparam int NODE_P1_LANDMARK_LSB = 13;
  localparam int NODE_P1_DX_LSB = 16;
  localparam int NODE_P1_DY_LSB = 21;
  localparam int NODE_THRESHOLD_LSB = 26;

  // leaf fields; landmark j has dx at 14+10j and dy at 19+10j
  localparam int LEAF_SCORE_LSB = 0;
  localparam int LEAF_OFFSET_LSB = 14;

  // partition configuration space, in 32-bit words
  localparam logic [15:0] CFG_NODE_BASE = 16'h0000;
  localparam logic [15:0] CFG_LEAF_BASE = 16'h0400;
  localparam logic [15:0] CFG_STAGE_BASE = 16'h0C00;
  localparam logic [15:0] CFG_STAGE_COUNT = 16'h0C40;
  localparam logic [15:0] CFG_SHAPE_BASE = 16'h0C48;
  localparam logic [15:0] CFG_MERGE_DIST = 16'h0C50;
  localparam logic [15:0] CFG_MIN_COUNT = 16'h0C51;
  localparam int STAGE_FIRST = 0;
  localparam int STAGE_COUNT = 1;
  localparam int STAGE_THRESHOLD = 2;

  // AXI4-Lite register map, byte addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] REG_TILE_BASE_LO = 16'h0010;
  localparam logic [15:0] REG_TILE_BASE_HI = 16'h0014;
  localparam logic [15:0] REG_TILE_COUNT = 16'h0018;
  localparam logic [15:0] REG_TILE_LEVEL = 16'h001C;
  localparam logic [15:0] REG_TILES_DONE = 16'h0020;
  localparam logic [15:0] REG_DETECTIONS = 16'h0024;
  localparam logic [15:0] REG_EVICTIONS = 16'h0028;
  localparam logic [15:0] REG_MERGE_DROPS = 16'h002C;
  localparam logic [15:0] MODEL_SCREEN_BASE = 16'h8000;
  localparam logic [15:0] MODEL_REFINE_BASE = 16'hC000;
  localparam logic [31:0] KFD_ID = 32'h4B46_4401;

  // AXI4 tile fetch
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_ID_BITS = 4;
  localparam int BURST_BEATS = 16;
  localparam int BURSTS_PER_TILE = 16;
  localparam int MAX_OUTSTANDING = 8;

  // scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int ALL_CHAINS = 24;

endpackage
