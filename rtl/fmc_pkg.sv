package fmc_pkg;

  // tile and sector geometry
  localparam int TILE_W = 24;
  localparam int SECTOR_W = 4;
  localparam int SECTORS = 9;
  localparam int PLANES = 8;
  localparam int SAMPLES = 64;
  localparam int COUNT_W = 7;
  localparam int DATA_W = 256;
  localparam int BE_W = 32;
  localparam int LANES = 4;
  localparam int LANE_W = 64;

  // partition sizing
  localparam int OPEN_MAX = 16;
  localparam int SLOT_W = 5;

  // descriptor update states and responses
  localparam logic [1:0] STATE_CLOSED = 2'd1;
  localparam logic [1:0] STATE_FLUSHED = 2'd2;
  localparam logic [1:0] STATE_FORCED = 2'd3;

  localparam logic [1:0] RSP_HIT = 2'd0;
  localparam logic [1:0] RSP_MISS = 2'd1;
  localparam logic [1:0] RSP_CORRECTED = 2'd2;
  localparam logic [1:0] RSP_UNCORRECTABLE = 2'd3;

  // fabric port
  localparam int FAB_ADDR_W = 27;
  localparam int FAB_DATA_W = 512;
  localparam int FAB_BE_W = 64;

  // descriptor table
  localparam int DESC_BANKS = 8;
  localparam int DESC_ROWS = 256;
  localparam int DESC_TAG_W = 13;
  localparam int DESC_WORD_W = 32;
  localparam int DESC_CODE_W = 39;

  // register ring
  localparam int FLIT_W = 48;
  localparam logic [1:0] FLIT_READ = 2'd0;
  localparam logic [1:0] FLIT_WRITE = 2'd1;
  localparam logic [1:0] FLIT_READ_RSP = 2'd2;
  localparam logic [1:0] FLIT_WRITE_RSP = 2'd3;

endpackage
