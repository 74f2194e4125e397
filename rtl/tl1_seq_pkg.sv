// Sequencer records and retry-queue word layout
package tl1_seq_pkg;

  import tl1_pkg::*;

  // pass record, from issue to re-check
  typedef struct packed {
    logic                        valid;
    logic                        squash;
    logic [QUEUE_INDEX_BITS-1:0] entry;
    logic [7:0]                  port_slice;
    logic [3:0]                  lanes;
    logic [3:0]                  lane_port;
    logic [3:0]                  quad_lanes;
    logic [7:0]                  set;
  } pass_t;

  // hit-stage outcome, kept from the hit to the re-check
  typedef struct packed {
    logic [1:0] hit;
    logic       port1_dead;
    logic       holder;
  } outcome_t;

  // retry-queue word of one lane
  localparam int QW_ADDR = 0;
  localparam int QW_VALID = 40;
  localparam int QW_FIRST = 41;
  localparam int QW_FAULTED = 42;

endpackage
