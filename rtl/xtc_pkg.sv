// Pollux-XTC shared parameters
package xtc_pkg;

  // table size, a power of two from 8 to 32
  localparam int SEGMENTS = 8;
  localparam int SEG_BITS = $clog2(SEGMENTS);

  // swing and gain table addressing
  localparam int SWING_OFFSET_BITS = 11 - SEG_BITS;
  localparam int GAIN_OFFSET_BITS = 10 - SEG_BITS;

  // coefficient chain
  localparam int COEF_WIDTH = 16;
  localparam int LANE_TABLE_BITS = 76 * SEGMENTS;
  localparam int LANE_WORDS = LANE_TABLE_BITS / COEF_WIDTH;

  // beat layout
  localparam int TILES = 6;
  localparam int LANES = 3;
  localparam int CODE_BITS = 10;
  localparam int PIXEL_BITS = LANES * CODE_BITS;
  localparam int BEAT_BITS = TILES * PIXEL_BITS;
  localparam int ROW_BEATS = 640;

  // row memory
  localparam int SRAM_WORDS = 512;
  localparam int SRAM_ADDR_BITS = 9;
  localparam int SRAM_DATA_BITS = 64;

  // scan
  localparam int TILE_CHAINS = 8;
  localparam int TOP_CHAINS = 9;

endpackage
