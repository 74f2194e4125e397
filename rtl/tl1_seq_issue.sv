// Issue register: the next pass from the request register or from a replay
module tl1_seq_issue
  import tl1_pkg::*;
  import tl1_seq_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,

  // request register
  input  logic                        rq_valid,
  input  logic [159:0]                rq_addr,
  input  logic [3:0]                  rq_lane_valid,
  input  logic [3:0]                  rq_pending,
  input  logic                        issue_stop,

  // replay source
  input  logic                        replay_issue,
  input  logic [159:0]                replay_addr,
  input  logic [3:0]                  replay_pending,
  input  logic [3:0]                  replay_lane_valid,
  input  logic [QUEUE_INDEX_BITS-1:0] replay_entry,
  output logic [3:0]                  replay_lanes,
  output logic                        replay_last,

  // retry queue
  input  logic [QUEUE_INDEX_BITS-1:0] tail,
  output logic                        allocate,
  output logic [3:0]                  first_lanes,

  input  logic                        kill,

  // issue register
  output pass_t                       issued,
  output logic [7:0]                  lk_valid,
  output logic [7:0]                  lk_set,
  output logic [63:0]                 lk_tag,
  output logic [3:0]                  lk_lane_valid,
  output logic [3:0]                  lk_lane_port,
  output logic [7:0]                  lk_lane_bank
);

  logic                        rq_issue;
  logic                        rq_first;
  logic [3:0]                  rq_lanes;
  logic [3:0]                  rq_port1;
  logic [3:0]                  replay_port1;
  logic                        issue;
  logic [159:0]                addr;
  logic [3:0]                  lanes;
  logic [3:0]                  port1;
  logic [3:0]                  quad_lanes;
  logic [QUEUE_INDEX_BITS-1:0] entry;
  logic [3:0]                  port0;
  logic [3:0]                  pick0;
  logic [3:0]                  pick1;
  logic [LINE_BITS-1:0]        line0;
  logic [LINE_BITS-1:0]        line1;
  logic [7:0]                  port_slice;
  pass_t                       next_pass;
  logic [63:0]                 next_tag;
  logic [7:0]                  next_bank;

  // Pass splits of both sources
  tl1_pass_split u_rq_split (
    .addr        (rq_addr),
    .pending     (rq_pending),
    .pass_lanes  (rq_lanes),
    .port1_lanes (rq_port1),
    .last        ()
  );

  tl1_pass_split u_replay_split (
    .addr        (replay_addr),
    .pending     (replay_pending),
    .pass_lanes  (replay_lanes),
    .port1_lanes (replay_port1),
    .last        (replay_last)
  );

  // A quad takes its entry at its first pass, and later passes use the same one.
  assign rq_issue = rq_valid && !issue_stop;
  assign rq_first = (rq_pending == rq_lane_valid);
  assign allocate = rq_issue && rq_first;
  assign first_lanes = rq_lanes;

  // Source select
  assign issue = rq_issue || replay_issue;
  assign addr = replay_issue ? replay_addr : rq_addr;
  assign lanes = replay_issue ? replay_lanes : rq_lanes;
  assign port1 = replay_issue ? replay_port1 : rq_port1;
  assign quad_lanes = replay_issue ? replay_lane_valid : rq_lane_valid;

  always_comb begin
    if (replay_issue) begin
      entry = replay_entry;
    end else if (rq_first) begin
      entry = tail;
    end else begin
      entry = tail - 1'b1;
    end
  end

  // Line of each port: the line of its lowest lane
  assign port0 = lanes & ~port1;
  assign pick0 = port0 & ~(port0 << 1) & ~(port0 << 2) & ~(port0 << 3);
  assign pick1 = port1 & ~(port1 << 1) & ~(port1 << 2) & ~(port1 << 3);

  always_comb begin
    line0 = '0;
    line1 = '0;
    for (int i = 0; i < LANES; i++) begin
      if (pick0[i]) begin
        line0 = line0 | addr[40*i+2 +: LINE_BITS];
      end
      if (pick1[i]) begin
        line1 = line1 | addr[40*i+2 +: LINE_BITS];
      end
    end
  end

  // Lookup valid per slice and port. A killed pass looks nothing up.
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      port_slice[2*k] = (port0 != 4'b0) && (line0[1:0] == k[1:0]) && !kill;
      port_slice[2*k+1] = (port1 != 4'b0) && (line1[1:0] == k[1:0]) && !kill;
    end
  end

  always_comb begin
    next_pass.valid = issue;
    next_pass.squash = kill;
    next_pass.entry = entry;
    next_pass.port_slice = port_slice;
    next_pass.lanes = lanes;
    next_pass.lane_port = port1;
    next_pass.quad_lanes = quad_lanes;
    next_pass.set = {line1[5:2], line0[5:2]};
    next_tag = {line1[37:6], line0[37:6]};
    for (int i = 0; i < LANES; i++) begin
      next_bank[2*i +: 2] = addr[40*i +: 2];
    end
  end

  // Issue register. Valid, squash, lanes and lookup valids are reset, the rest is data.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued.valid <= 1'b0;
      issued.squash <= 1'b0;
      issued.port_slice <= '0;
      issued.lanes <= '0;
    end else if (issue) begin
      issued.valid <= next_pass.valid;
      issued.squash <= next_pass.squash;
      issued.port_slice <= next_pass.port_slice;
      issued.lanes <= next_pass.lanes;
    end else begin
      issued.valid <= 1'b0;
      issued.squash <= 1'b0;
      issued.port_slice <= '0;
      issued.lanes <= '0;
    end
    issued.entry <= next_pass.entry;
    issued.lane_port <= next_pass.lane_port;
    issued.quad_lanes <= next_pass.quad_lanes;
    issued.set <= next_pass.set;
    lk_tag <= next_tag;
    lk_lane_bank <= next_bank;
  end

  assign lk_valid = issued.port_slice;
  assign lk_set = issued.set;
  assign lk_lane_valid = issued.lanes;
  assign lk_lane_port = issued.lane_port;

endmodule
