// Slice sizes derived from the number of ways
package tl1_slice_pkg;

  import tl1_pkg::*;

  localparam int WAY_INDEX_BITS = (WAYS == 8) ? 3 : (WAYS == 4) ? 2 : 1;
  localparam int ENTRY_BITS = TAG_BITS + 1;

  // data banks
  localparam int BANK_MACROS = (WAYS == 8) ? 2 : 1;
  localparam int BANK_INDEX_BITS = (WAYS == 2) ? 5 : 6;
  localparam int LANE_SOURCES = BANKS * BANK_MACROS;

  // Check-word bits 20:19 are always zero, so reads keep only bits 18:0.
  localparam int READ_CHECK_BITS = 19;
  localparam int READ_WORD_BITS = WORD_BITS + READ_CHECK_BITS;

endpackage
