// Miss, fault, race and replay control, and the commit of done lanes. Each cycle
// the pass at its re-check stage is judged before the pass at its hit stage. A
// miss holds one fill request, which is sent only once the missing pass and every
// older pass have passed their re-check. A fault or race drops it and replays from
// the oldest unfinished entry, and a fault first invalidates the failing set.
module tl1_seq_control
  import tl1_pkg::*;
  import tl1_seq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // passes at their hit and re-check stages
  input  pass_t                       at_hit,
  input  logic [63:0]                 at_hit_tag,
  input  pass_t                       at_recheck,
  input  outcome_t                    recheck_outcome,
  output logic                        kill_hit,
  output logic                        kill_recheck,
  output outcome_t                    hit_outcome,

  // slice results
  input  logic [7:0]                  sl_hit,
  input  logic [7:0]                  sl_miss,
  input  logic [23:0]                 sl_victim,
  input  logic [7:0]                  sl_rc_fault,
  input  logic [7:0]                  sl_rc_race,

  // retry queue and replay reader
  input  logic [QUEUE_INDEX_BITS:0]   head,
  input  logic [QUEUE_INDEX_BITS:0]   tail,
  input  logic                        allocate,
  output logic                        free_head,
  output logic [3:0]                  head_done,
  output logic                        track_head,
  input  logic                        source_valid,
  input  logic                        source_youngest,
  input  logic                        replay_last,
  output logic                        replay_issue,

  // top
  output logic                        issue_stop,
  output logic                        issue_flush,
  output logic [3:0]                  inv_valid,
  output logic [3:0]                  inv_set,
  output logic                        fill_req_valid,
  output logic [37:0]                 fill_req_line,
  output logic [2:0]                  fill_req_way,
  input  logic                        fill_done,
  output logic [3:0]                  commit_lane_en,
  output logic                        commit_valid,
  output logic [3:0]                  commit_lane_valid,
  output logic                        event_fault,
  output logic                        event_race,
  output logic                        event_replay,
  output logic                        stopped
);

  localparam logic [7:0] PORT0 = 8'b0101_0101;
  localparam logic [7:0] PORT1 = 8'b1010_1010;

  typedef enum logic [1:0] {
    RUN,
    HOLD,
    FILL,
    REPLAY
  } mode_t;

  mode_t                     mode;
  mode_t                     mode_next;
  logic                      fill_done_seen;

  logic                      hit_live;
  logic [1:0]                hit_port;
  logic [1:0]                miss_port;
  logic                      hold_port;
  logic [7:0]                hold_slices;
  logic [1:0]                hold_slice;
  logic [LINE_BITS-1:0]      hold_line;
  logic [2:0]                hold_way;

  logic                      recheck_live;
  logic [1:0]                alive;
  logic [1:0]                fault;
  logic [1:0]                race;
  logic [1:0]                event_port;
  logic [1:0]                done_port;
  logic [3:0]                new_done;
  logic                      complete;
  logic                      release_fill;
  logic [1:0]                invalidate;

  logic [QUEUE_INDEX_BITS:0] occupancy;
  logic                      full_next;
  logic                      replay_end;

  // Hit stage
  assign hit_live = at_hit.valid && !at_hit.squash;

  always_comb begin
    hit_port[0] = ((sl_hit & at_hit.port_slice & PORT0) != 8'b0);
    hit_port[1] = ((sl_hit & at_hit.port_slice & PORT1) != 8'b0);
    miss_port[0] = ((sl_miss & at_hit.port_slice & PORT0) != 8'b0);
    miss_port[1] = ((sl_miss & at_hit.port_slice & PORT1) != 8'b0);
  end

  assign kill_hit = hit_live && (miss_port != 2'b0) && !kill_recheck;

  always_comb begin
    hit_outcome.hit = hit_port;
    hit_outcome.port1_dead = miss_port[0];
    hit_outcome.holder = kill_hit;
  end

  // Fill request of the older missing port, with the victim its slice named
  assign hold_port = !miss_port[0];
  assign hold_slices = hold_port ? (at_hit.port_slice & PORT1) : (at_hit.port_slice & PORT0);

  always_comb begin
    hold_slice = 2'd0;
    for (int k = 0; k < SLICES; k++) begin
      if (hold_slices[2*k+1 -: 2] != 2'b0) begin
        hold_slice = k[1:0];
      end
    end
  end

  assign hold_line = hold_port ? {at_hit_tag[63:32], at_hit.set[7:4], hold_slice}
                               : {at_hit_tag[31:0], at_hit.set[3:0], hold_slice};
  assign hold_way = sl_victim[6*hold_slice + 3*hold_port +: 3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_req_line <= '0;
      fill_req_way <= '0;
    end else if (kill_hit) begin
      fill_req_line <= hold_line;
      fill_req_way <= hold_way;
    end
  end

  // Re-check stage, each port on its own. A fault and a race on one port count as a fault.
  assign recheck_live = at_recheck.valid && !at_recheck.squash;

  always_comb begin
    alive[0] = recheck_live && ((at_recheck.port_slice & PORT0) != 8'b0);
    alive[1] = recheck_live && ((at_recheck.port_slice & PORT1) != 8'b0) && !recheck_outcome.port1_dead;
    fault[0] = alive[0] && ((sl_rc_fault & at_recheck.port_slice & PORT0) != 8'b0);
    fault[1] = alive[1] && ((sl_rc_fault & at_recheck.port_slice & PORT1) != 8'b0);
    race[0] = alive[0] && ((sl_rc_race & at_recheck.port_slice & PORT0) != 8'b0);
    race[1] = alive[1] && ((sl_rc_race & at_recheck.port_slice & PORT1) != 8'b0);
    event_port = fault | race;
    done_port = alive & recheck_outcome.hit & ~event_port;
  end

  assign kill_recheck = (event_port != 2'b0);

  always_comb begin
    new_done = 4'b0;
    if (done_port[0]) begin
      new_done = new_done | (at_recheck.lanes & ~at_recheck.lane_port);
    end
    if (done_port[1]) begin
      new_done = new_done | (at_recheck.lanes & at_recheck.lane_port);
    end
  end

  // A live pass at its re-check always belongs to the head entry.
  assign complete = recheck_live && (((head_done | new_done) & at_recheck.quad_lanes) == at_recheck.quad_lanes);
  assign free_head = complete;
  assign release_fill = recheck_live && recheck_outcome.holder && !kill_recheck;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_done <= 4'b0;
    end else if (complete) begin
      head_done <= 4'b0;
    end else begin
      head_done <= head_done | new_done;
    end
  end

  // Commit to the response register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_lane_en <= 4'b0;
      commit_valid <= 1'b0;
      commit_lane_valid <= 4'b0;
    end else begin
      commit_lane_en <= new_done;
      commit_valid <= complete;
      commit_lane_valid <= complete ? at_recheck.quad_lanes : 4'b0;
    end
  end

  // One set is invalidated, that of the older failing port. The other port's
  // slice joins in when it failed in the same set.
  always_comb begin
    invalidate[0] = fault[0];
    invalidate[1] = fault[1] && (!fault[0] || at_recheck.set[7:4] == at_recheck.set[3:0]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inv_valid <= 4'b0;
      inv_set <= 4'b0;
    end else begin
      for (int k = 0; k < SLICES; k++) begin
        inv_valid[k] <= (invalidate[0] && at_recheck.port_slice[2*k]) || (invalidate[1] && at_recheck.port_slice[2*k+1]);
      end
      inv_set <= fault[0] ? at_recheck.set[3:0] : at_recheck.set[7:4];
    end
  end

  // Replay
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_done_seen <= 1'b0;
    end else begin
      fill_done_seen <= fill_done;
    end
  end

  assign replay_issue = ((mode == REPLAY) || (mode == FILL && fill_done_seen)) && source_valid;
  assign replay_end = replay_issue && replay_last && source_youngest;
  assign track_head = (mode == RUN) || (mode == HOLD) || kill_recheck;

  always_comb begin
    if (kill_recheck) begin
      mode_next = REPLAY;
    end else if (kill_hit) begin
      mode_next = HOLD;
    end else begin
      case (mode)
        HOLD: mode_next = release_fill ? FILL : HOLD;
        FILL: mode_next = !fill_done_seen ? FILL : (replay_end ? RUN : REPLAY);
        REPLAY: mode_next = replay_end ? RUN : REPLAY;
        default: mode_next = RUN;
      endcase
    end
  end

  // A queue entry is taken at a first pass and freed at a commit.
  assign occupancy = tail - head + allocate;
  assign full_next = !free_head && (occupancy == QUEUE_DEPTH[QUEUE_INDEX_BITS:0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mode <= RUN;
      issue_stop <= 1'b1;
      issue_flush <= 1'b0;
      stopped <= 1'b0;
      fill_req_valid <= 1'b0;
      event_fault <= 1'b0;
      event_race <= 1'b0;
      event_replay <= 1'b0;
    end else begin
      mode <= mode_next;
      issue_stop <= (mode_next != RUN) || full_next;
      issue_flush <= (mode == RUN) && (mode_next != RUN);
      stopped <= (mode_next != RUN);
      fill_req_valid <= release_fill;
      event_fault <= (fault != 2'b0);
      event_race <= (race != 2'b0) && (fault == 2'b0);
      event_replay <= kill_recheck || (mode == FILL && fill_done_seen);
    end
  end

  // Checks of the ordering rules
  // The checks wait for the first reset, because a random start state can
  // break what a reset sets up. Synthesis drops this flag with the checks.
  // A random start state can put a short run of lows into the reset's
  // retiming stages ahead of a real reset, so the checks wait for four low
  // edges in a row, more than the stages of two levels hold.
  bit [2:0] reset_low_edges = 3'd0;
  bit       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      reset_low_edges <= 3'd0;
    end else if (reset_low_edges != 3'd4) begin
      reset_low_edges <= reset_low_edges + 3'd1;
    end
    if (!reset_n && reset_low_edges == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  a_recheck_head: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    recheck_live |-> at_recheck.entry == head[QUEUE_INDEX_BITS-1:0]);
  a_release_held: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    release_fill |-> mode == HOLD);
  a_fill_expected: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    fill_done |-> mode == FILL && !fill_done_seen);
  a_fill_quiet: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    mode == FILL |-> !recheck_live && !hit_live);
  a_replay_source: assert property (@(posedge clk) disable iff (!reset_n || !checks_armed)
    (mode == REPLAY || (mode == FILL && fill_done_seen)) && !kill_recheck |-> source_valid);

endmodule
