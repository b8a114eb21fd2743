// Sizes of the code, the schedule and the slice port bundles.
package ldpc_pkg;

  // CODE
  localparam int CIRCULANT = 128;
  localparam int BLOCK_ROWS = 6;
  localparam int BLOCK_COLUMNS = 96;
  localparam int PAYLOAD_COLUMNS = 90;
  localparam int PARITY_BITS = BLOCK_ROWS * CIRCULANT;
  localparam int SHIFT_BITS = 7;

  // ARITHMETIC
  localparam int LLR_BITS = 4;
  localparam int ACC_BITS = 7;
  localparam int LLR_SCALE_SHIFT = 2;
  localparam int MAX_ITERATIONS = 8;

  // SCHEDULE
  localparam int SLICES = 4;
  localparam int LANES = 128;
  localparam int SLOTS = 5;
  localparam int VISITS = BLOCK_COLUMNS / SLICES;
  localparam int PASS_CYCLES = SLOTS * VISITS;

  // SLICE MEMORY
  localparam int SRAM_WORDS = 64;
  localparam int SRAM_WIDTH = 256;
  localparam int SRAM_ADDR_BITS = 6;
  localparam int SRAMS_PER_BANK = 4;
  localparam int LANES_PER_SRAM = LANES / SRAMS_PER_BANK;
  localparam int WORD_BITS = ACC_BITS + 1;

  // LLR STAGING
  localparam int INIT_BEAT_LLRS = 32;
  localparam int INIT_BEAT_BITS = INIT_BEAT_LLRS * LLR_BITS;
  localparam int INIT_BEATS = LANES / INIT_BEAT_LLRS;

  // SLICE SCAN
  localparam int SLICE_SCAN_CHAINS = 4;

  // CTL BUNDLE
  localparam int CTL_ITER = 0;
  localparam int CTL_INIT = 1;
  localparam int CTL_DRAIN = 2;
  localparam int CTL_BANK = 3;
  localparam int CTL_ADDR = 4;
  localparam int CTL_SHIFT = CTL_ADDR + SRAM_ADDR_BITS;
  localparam int CTL_BITS = CTL_SHIFT + BLOCK_ROWS * SHIFT_BITS;

  // INIT BUNDLE
  localparam int INIT_VALID = INIT_BEAT_BITS;
  localparam int INIT_FIRST = INIT_BEAT_BITS + 1;
  localparam int INIT_BITS = INIT_BEAT_BITS + 2;

  // DEC BUNDLE
  localparam int DEC_VALID = LANES;
  localparam int DEC_BITS = LANES + 1;

endpackage
