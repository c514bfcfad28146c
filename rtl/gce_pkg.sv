package gce_pkg;

  // engine shape
  localparam int LANES = 2;
  localparam int SLOTS = 8;
  localparam int DECODERS = 4;
  localparam int SEAM_DEPTH = 4;
  localparam int SCAN_SLOT = 2;
  localparam int SCAN_TOP = 10;

  // stream widths
  localparam int BEAT_W = 128;
  localparam int DEC_USER_W = 21;
  localparam int BLK_USER_W = 59;
  localparam int PIX_USER_W = 29;
  localparam int OUT_USER_W = 28;
  localparam int OUT_DATA_W = 256;
  localparam int SEAM_W = 32;
  localparam int CFG_ADDR_W = 4;

  // geometry fields
  localparam int COORD_W = 13;
  localparam int ROW_W = 7;
  localparam int COL_W = 6;
  localparam int SIZE_W = 7;
  localparam int IMAGE_W = 2;
  localparam int IMAGE_NUMBER_W = 4;

  // slot configuration words
  localparam int CFG_CTRL = 0;
  localparam int CFG_BACKGROUND = 1;
  localparam int CFG_CSC_OFFSET = 2;
  localparam int CFG_CSC_COEF0 = 3;
  localparam int CFG_WORDS = 12;

  // seam link
  localparam int SEAM_WORDS = 17;

  // configuration snapshot: CTRL, GRID, TILE, CANVAS, BACKGROUND, CSC_OFFSET, CSC_COEF0..8, FAULT_LIMIT
  localparam int SNAP_WORDS = 16;
  localparam int SNAP_W = SNAP_WORDS * 32;

endpackage
