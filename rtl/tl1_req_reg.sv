// Request register at the north pins and the request port's ready
module tl1_req_reg
  import tl1_pkg::*;
(
  input  logic         clk,
  input  logic         run,
  input  logic         port_en,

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

  logic [3:0] pass_lanes;
  logic       last;
  logic       issue;
  logic       free;
  logic       started;

  // the sequencer's split, for the lanes that leave with each pass
  tl1_pass_split u_split (
    .addr        (rq_addr),
    .pending     (rq_pending),
    .pass_lanes  (pass_lanes),
    .port1_lanes (),
    .last        ()
  );

  // The split's own last is too deep for req_ready.
  tl1_pass_last u_last (
    .addr    (rq_addr),
    .pending (rq_pending),
    .last    (last)
  );

  assign issue = rq_valid & ~issue_stop;
  assign free = ~rq_valid | (issue & last);
  assign started = (rq_pending != rq_lane_valid);

  // The register loads only on the ready that the source sees, which also
  // falls at once with either reset pin. A reset of reg_clk alone leaves
  // this logic running, so it must not take a quad that the port refused.
  assign req_ready = port_en & ~issue_stop & free;

  always_ff @(posedge clk) begin
    if (!run) begin
      rq_valid <= 1'b0;
    end else if (req_ready) begin
      rq_valid <= req_valid;
    end else if (free) begin
      rq_valid <= 1'b0;
    end else if (issue_flush && started) begin
      rq_valid <= 1'b0;
    end
  end

  // A quad is loaded whenever the port is ready, and rq_valid says whether
  // one was offered.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      rq_addr <= req_addr;
      rq_lane_valid <= req_lane_valid;
      rq_pending <= req_lane_valid;
    end else if (issue) begin
      rq_pending <= rq_pending & ~pass_lanes;
    end
  end

endmodule
