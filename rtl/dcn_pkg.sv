// Engine-wide sizes, formats and schedule constants.
package dcn_pkg;

  // SIZING
  localparam int LANES = 4;                                  // MAC lanes per tile, 1 to 4

  localparam int CHANNELS_IN = 32;
  localparam int TILE_CHANNELS = 8;                          // input channels per gather tile
  localparam int PASS1_CHANNELS = 27;                        // 18 offsets and 9 mask logits
  localparam int PASS2_CHANNELS = 64;
  localparam int TAPS = 9;
  localparam int PIXELS = 64;                                // 8x8 output tile
  localparam int WINDOW_PIXELS = 256;                        // 16x16 input window

  localparam int GROUPS1 = (PASS1_CHANNELS + LANES - 1) / LANES;
  localparam int GROUPS2 = (PASS2_CHANNELS + LANES - 1) / LANES;
  localparam int COMPUTE_CYCLES = PIXELS * TAPS * (GROUPS1 + GROUPS2);

  // FIELD WIDTHS
  localparam int PIXEL_W = 6;
  localparam int GROUP_W = 6;
  localparam int TAP_W = 4;
  localparam int WINDOW_PIXEL_W = 8;
  localparam int BANK_ADDR_W = 6;                            // row and column half-index inside one window
  localparam int WEIGHT_W = 9;                               // corner weight, 0 to 256
  localparam int PSUM_W = 22;
  localparam int RSUM_W = 24;
  localparam int RQ_ENTRY_W = 28;                            // 22-bit multiplier, 6-bit shift
  localparam int RQ_MULT_W = 22;

  // WEIGHT STORE MAP
  // Output channel oc of a pass sits in weight macro oc mod 4, at word
  // base + (oc / 4) * 9 + tap, with base 0 for pass 1 and PASS2_BASE for pass 2.
  localparam int PASS1_WORDS_PER_MACRO = ((GROUPS1 * LANES + 3) / 4) * TAPS;
  localparam int PASS2_BASE = PASS1_WORDS_PER_MACRO;

  // BROADCAST WORD (offset partition to tiles)
  localparam int BC_W = 1 + 4 + GROUP_W + 1 + 1 + 1 + 4 * BANK_ADDR_W + 8 + 4 * WEIGHT_W + 8;

endpackage
