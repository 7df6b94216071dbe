package dts_pkg;

  // stub and seed words
  localparam int STUB_W = 42;
  localparam int TILE_STUB_W = 39;
  localparam int SEED_W = 162;
  localparam int TILE_SEED_W = 158;
  localparam int LINKS = 4;

  // stub buffer depth and the index bits that it uses
  localparam int STUB_DEPTH = 8;
  localparam int INDEX_W = $clog2(STUB_DEPTH);

  // link FIFO entries of each column at its link merge
  localparam int LINK_FIFO_DEPTH = 12;

  // tile array
  localparam int TILES = 12;
  localparam int COLUMNS = 4;
  localparam int ROWS = 3;

  // event handling
  localparam int BUDGET = 448;
  localparam int SKEW_WINDOW = 16;
  localparam int HALF_PERIOD = 243;

  // scan
  localparam int TILE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 56;
  localparam int SCAN_CHAINS = TILES * TILE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // configuration word indices inside a tile
  localparam int CFG_WINDOW = 0;
  localparam int CFG_DROP_L2 = 32;
  localparam int CFG_DROP_L3 = 33;
  localparam int CFG_DROP_L4 = 34;
  localparam int CFG_TRUNCATED = 35;
  localparam int CFG_ABORTED = 36;
  localparam int CFG_FREEZE_CYCLES = 37;
  localparam int CFG_TRIPLETS_MIN = 38;
  localparam int CFG_TRIPLETS_LAST = 39;
  localparam int CFG_CUT_CURVATURE = 40;
  localparam int CFG_CUT_IMPACT = 41;

  // reset values
  localparam logic [31:0] WINDOW_RESET = 32'hFF7F_F800;
  localparam logic [13:0] CUT_CURVATURE_RESET = 14'h3FFF;
  localparam logic [11:0] CUT_IMPACT_RESET = 12'hFFF;
  localparam logic [8:0] OVERLAP_RESET = 9'h040;
  localparam logic [31:0] BLOCK_ID = 32'h4454_5301;

endpackage
