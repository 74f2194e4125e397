// Request register at the north pins and the request port's ready
module tl1_req_reg
  import tl1_pkg::*;
(
  input  logic         clk,
  input  logic         run,
  input  logic         port_en,
  input  logic         take_en,

  // quad request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [3:0]   req_lane_valid,
  input  logic [159:0] req_addr,

  // held quad, to the sequencer
  output logic         rq_valid,
  output logic [159:0] rq_addr,
  output logic [3:0]   rq_lane_valid,
  output logic [3:0]   rq_pending,
  input  logic         issue_stop,
  input  logic         issue_flush
);

  logic [3:0]           pass_lanes;
  logic                 split_last;
  logic [LINE_BITS-1:0] line [LANES];
  logic [4:0]           place [LANES];
  logic [3:0][3:0]      same_line;
  logic [3:0][3:0]      same_place;
  logic [3:0][3:0]      same_line_q;
  logic [3:0][3:0]      same_place_q;
  logic                 last;
  logic                 issue;
  logic                 free;
  logic                 started;
  logic                 ready;
  logic                 load;
  logic                 valid_q;

  // the sequencer's split, for the lanes that leave with each pass
  tl1_pass_split u_split (
    .addr        (rq_addr),
    .pending     (rq_pending),
    .pass_lanes  (pass_lanes),
    .port1_lanes (),
    .last        (split_last)
  );

  // The lanes' pairwise line and bank matches are registered with the quad,
  // because req_ready has only the output budget after the clock edge. A[4]
  // picks the data macro only at 8 ways.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line[lane] = req_addr[40*lane+2 +: LINE_BITS];
      place[lane] = req_addr[40*lane +: 5];
      if (WAYS != 8) begin
        place[lane][4] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_line[lane][other] = (line[lane] == line[other]);
        same_place[lane][other] = (place[lane] == place[other]);
      end
    end
  end

  tl1_pass_last u_last (
    .same_line  (same_line_q),
    .same_place (same_place_q),
    .pending    (rq_pending),
    .last       (last)
  );

  assign rq_valid = valid_q;
  assign issue = rq_valid & ~issue_stop;
  assign free = ~rq_valid | (issue & last);
  assign started = (rq_pending != rq_lane_valid);

  assign ready = ~issue_stop & free;
  assign req_ready = port_en & ready;
  assign load = take_en & ready;

  always_ff @(posedge clk) begin
    if (!run) begin
      valid_q <= 1'b0;
    end else if (load) begin
      valid_q <= req_valid;
    end else if (free) begin
      valid_q <= 1'b0;
    end else if (issue_flush && started) begin
      valid_q <= 1'b0;
    end
  end

  // A quad is loaded whenever the port can take one, and valid_q says
  // whether one was offered.
  always_ff @(posedge clk) begin
    if (load) begin
      rq_addr <= req_addr;
      rq_lane_valid <= req_lane_valid;
      rq_pending <= req_lane_valid;
      same_line_q <= same_line;
      same_place_q <= same_place;
    end else if (issue) begin
      rq_pending <= rq_pending & ~pass_lanes;
    end
  end

  // The last pass from the registered matches must be the split's own.
  // A random start state can put a short run of lows into the reset's
  // retiming stages ahead of a real reset, so the checks wait for four low
  // edges in a row, more than the stages of two levels hold.
  bit [2:0] reset_low_edges = 3'd0;
  bit       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (run) begin
      reset_low_edges <= 3'd0;
    end else if (reset_low_edges != 3'd4) begin
      reset_low_edges <= reset_low_edges + 3'd1;
    end
    if (!run && reset_low_edges == 3'd3) begin
      checks_armed <= 1'b1;
    end
  end

  last_registered: assert property (@(posedge clk) disable iff (!run || !checks_armed)
    rq_valid |-> last == split_last);

endmodule
