// Sequencer partition. Quads from the request register issue one pass a cycle
// onto the lookup bus and take a retry-queue entry at their first pass. Every
// pass is tracked to its re-check. Misses, faults and races stop issue and replay
// the unfinished quads from the queue in order, and complete quads are committed
// in entry order.
module tl1_seq
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SEQ_CHAINS-1:0] scan_in,
  output logic [SEQ_CHAINS-1:0] scan_out,

  // request register in the top
  input  logic                  rq_valid,
  input  logic [159:0]          rq_addr,
  input  logic [3:0]            rq_lane_valid,
  input  logic [3:0]            rq_pending,
  output logic                  issue_stop,
  output logic                  issue_flush,

  // lookup bus to the slices; lk_valid[2k+p] is port p of slice k
  output logic [7:0]            lk_valid,
  output logic [7:0]            lk_set,
  output logic [63:0]           lk_tag,
  output logic [3:0]            lk_lane_valid,
  output logic [3:0]            lk_lane_port,
  output logic [7:0]            lk_lane_bank,

  // invalidation to the slices
  output logic [3:0]            inv_valid,
  output logic [3:0]            inv_set,

  // results from the slices; bits [2k+1:2k] (victims [6k+5:6k]) are slice k
  input  logic [7:0]            sl_hit,
  input  logic [7:0]            sl_miss,
  input  logic [23:0]           sl_victim,
  input  logic [7:0]            sl_rc_fault,
  input  logic [7:0]            sl_rc_race,

  // fill unit
  output logic                  fill_req_valid,
  output logic [37:0]           fill_req_line,
  output logic [2:0]            fill_req_way,
  input  logic                  fill_done,

  // response register
  output logic [3:0]            commit_lane_en,
  output logic                  commit_valid,
  output logic [3:0]            commit_lane_valid,

  // counters and status
  output logic                  event_fault,
  output logic                  event_race,
  output logic                  event_replay,
  output logic                  stopped
);

  import tl1_seq_pkg::*;

  logic [RESET_STAGES-1:0]     reset_retime;
  logic                        reset_n;

  pass_t                       issued;
  pass_t                       at_hit;
  pass_t                       at_recheck;
  logic [63:0]                 at_hit_tag;
  outcome_t                    hit_outcome;
  outcome_t                    recheck_outcome;
  logic                        kill_hit;
  logic                        kill_recheck;

  logic                        allocate;
  logic [3:0]                  first_lanes;
  logic                        free_head;
  logic [QUEUE_INDEX_BITS:0]   head;
  logic [QUEUE_INDEX_BITS:0]   tail;
  logic [3:0]                  head_done;

  logic                        track_head;
  logic                        replay_issue;
  logic [3:0]                  replay_lanes;
  logic                        replay_last;
  logic                        source_valid;
  logic [QUEUE_INDEX_BITS-1:0] source_entry;
  logic [159:0]                source_addr;
  logic [3:0]                  source_lane_valid;
  logic [3:0]                  source_pending;
  logic                        source_youngest;

  // Reset retiming, the same number of stages as every other partition
  always_ff @(posedge clk) begin
    reset_retime <= {reset_retime[RESET_STAGES-2:0], rst_n};
  end

  assign reset_n = reset_retime[RESET_STAGES-1];

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  tl1_seq_issue u_issue (
    .clk               (clk),
    .reset_n           (reset_n),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_lane_valid     (rq_lane_valid),
    .rq_pending        (rq_pending),
    .issue_stop        (issue_stop),
    .replay_issue      (replay_issue),
    .replay_addr       (source_addr),
    .replay_pending    (source_pending),
    .replay_lane_valid (source_lane_valid),
    .replay_entry      (source_entry),
    .replay_lanes      (replay_lanes),
    .replay_last       (replay_last),
    .tail              (tail[QUEUE_INDEX_BITS-1:0]),
    .allocate          (allocate),
    .first_lanes       (first_lanes),
    .kill              (kill_hit || kill_recheck),
    .issued            (issued),
    .lk_valid          (lk_valid),
    .lk_set            (lk_set),
    .lk_tag            (lk_tag),
    .lk_lane_valid     (lk_lane_valid),
    .lk_lane_port      (lk_lane_port),
    .lk_lane_bank      (lk_lane_bank)
  );

  tl1_seq_record u_record (
    .clk             (clk),
    .reset_n         (reset_n),
    .issued          (issued),
    .issued_tag      (lk_tag),
    .kill_hit        (kill_hit),
    .kill_recheck    (kill_recheck),
    .hit_outcome     (hit_outcome),
    .at_hit          (at_hit),
    .at_hit_tag      (at_hit_tag),
    .at_recheck      (at_recheck),
    .recheck_outcome (recheck_outcome)
  );

  tl1_seq_queue u_queue (
    .clk               (clk),
    .reset_n           (reset_n),
    .allocate          (allocate),
    .rq_addr           (rq_addr),
    .rq_lane_valid     (rq_lane_valid),
    .first_lanes       (first_lanes),
    .free_head         (free_head),
    .head              (head),
    .tail              (tail),
    .head_done         (head_done),
    .track_head        (track_head),
    .replay_issue      (replay_issue),
    .replay_lanes      (replay_lanes),
    .replay_last       (replay_last),
    .source_valid      (source_valid),
    .source_entry      (source_entry),
    .source_addr       (source_addr),
    .source_lane_valid (source_lane_valid),
    .source_pending    (source_pending),
    .source_youngest   (source_youngest)
  );

  tl1_seq_control u_control (
    .clk               (clk),
    .reset_n           (reset_n),
    .at_hit            (at_hit),
    .at_hit_tag        (at_hit_tag),
    .at_recheck        (at_recheck),
    .recheck_outcome   (recheck_outcome),
    .kill_hit          (kill_hit),
    .kill_recheck      (kill_recheck),
    .hit_outcome       (hit_outcome),
    .sl_hit            (sl_hit),
    .sl_miss           (sl_miss),
    .sl_victim         (sl_victim),
    .sl_rc_fault       (sl_rc_fault),
    .sl_rc_race        (sl_rc_race),
    .head              (head),
    .tail              (tail),
    .allocate          (allocate),
    .free_head         (free_head),
    .head_done         (head_done),
    .track_head        (track_head),
    .source_valid      (source_valid),
    .source_youngest   (source_youngest),
    .replay_last       (replay_last),
    .replay_issue      (replay_issue),
    .issue_stop        (issue_stop),
    .issue_flush       (issue_flush),
    .inv_valid         (inv_valid),
    .inv_set           (inv_set),
    .fill_req_valid    (fill_req_valid),
    .fill_req_line     (fill_req_line),
    .fill_req_way      (fill_req_way),
    .fill_done         (fill_done),
    .commit_lane_en    (commit_lane_en),
    .commit_valid      (commit_valid),
    .commit_lane_valid (commit_lane_valid),
    .event_fault       (event_fault),
    .event_race        (event_race),
    .event_replay      (event_replay),
    .stopped           (stopped)
  );

endmodule
