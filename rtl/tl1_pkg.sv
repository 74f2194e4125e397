// Glasgow-TL1 shared constants
`ifndef TL1_WAYS
`define TL1_WAYS 8
`endif

package tl1_pkg;

  // cache organisation
  localparam int WAYS = `TL1_WAYS;
  localparam int WAY_BITS = 3;
  localparam int SLICES = 4;
  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int SETS = 16;
  localparam int SET_BITS = 4;
  localparam int TAG_BITS = 32;
  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 38;
  localparam int WORD_BITS = 256;
  localparam int CHECK_BITS = 21;
  localparam int STORED_BITS = WORD_BITS + CHECK_BITS;

  // retry queue
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_INDEX_BITS = 5;
  localparam int QUEUE_WORD_BITS = 46;

  // scan chains per level
  localparam int SLICE_CHAINS = 6;
  localparam int SEQ_CHAINS = 2;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + SEQ_CHAINS + TOP_CHAINS;

  // reset retiming stages behind the synchroniser, equal at every level
  localparam int RESET_STAGES = 2;

endpackage
