package tqm_pkg;

  // sizes
  localparam int SYMBOLS_PER_CYCLE = 72;
  localparam int RING_CYCLES = 128;
  localparam int CHUNK_SYMBOLS = 24;
  localparam int WINDOW_LAGS = 32;
  localparam int TILES = 8;
  localparam int EIGHTHS_PER_CYCLE = 576;
  localparam int PARAMS = 20;
  localparam int TRIMS = 8;
  localparam int TAPS = 12;
  localparam int ERRORS = 8;

  // reset sequencer, in clk_sym cycles after the synchronized request ends
  localparam int SEQ_DIVIDER_START = 16;
  localparam int SEQ_CORE_RELEASE = 40;

  // bank pipeline depth from the last kept sample at stage 1 to its last write
  localparam int BANK_DRAIN_CYCLES = 24;

  // bank read bus address fields
  localparam int ACC_RD_ADDR_WIDTH = 12;

  // register map, byte addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_HSTAT = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h010;
  localparam logic [11:0] ADDR_CMD = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_WINDOW = 12'h020;
  localparam logic [11:0] ADDR_LINE_DELAY = 12'h024;
  localparam logic [11:0] ADDR_STAMP = 12'h028;
  localparam logic [11:0] ADDR_MIN_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_SETTLE = 12'h030;
  localparam logic [11:0] ADDR_WINDOW_TIMEOUT = 12'h038;
  localparam logic [11:0] ADDR_OCTANT0 = 12'h040;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h060;
  localparam logic [11:0] ADDR_SET_ASIDE = 12'h064;
  localparam logic [11:0] ADDR_STALE = 12'h068;
  localparam logic [11:0] ADDR_LOST = 12'h06C;
  localparam logic [11:0] ADDR_OPEN_CYCLES = 12'h070;
  localparam logic [11:0] ADDR_TURNAROUND = 12'h074;
  localparam logic [11:0] ADDR_KEPT = 12'h078;
  localparam logic [11:0] ADDR_TIMEOUTS = 12'h07C;
  localparam logic [11:0] ADDR_TRIM_LO = 12'h080;
  localparam logic [11:0] ADDR_TRIM_HI = 12'h084;
  localparam logic [11:0] ADDR_TAP0 = 12'h088;
  localparam logic [11:0] ADDR_ACC_ADDR = 12'h0A0;
  localparam logic [11:0] ADDR_ACC_DATA = 12'h0A4;
  localparam logic [11:0] ADDR_STORE = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5451_4D00;

  // solver store layout, 64-bit word indexes
  localparam int STORE_GAIN_BASE = 0;
  localparam int STORE_PARAM_BASE = 80;
  localparam int STORE_PROFILE_BASE = 128;
  localparam int STORE_ERROR_BASE = 136;
  localparam int STORE_RESULT = 140;

endpackage
