// Record of every pass in flight, from the issue register to its re-check
module tl1_seq_record
  import tl1_pkg::*;
  import tl1_seq_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,

  input  pass_t       issued,
  input  logic [63:0] issued_tag,

  // squash of younger passes by an event at the hit or re-check stage
  input  logic        kill_hit,
  input  logic        kill_recheck,
  input  outcome_t    hit_outcome,

  output pass_t       at_hit,
  output logic [63:0] at_hit_tag,
  output pass_t       at_recheck,
  output outcome_t    recheck_outcome
);

  // Ages 1 to 6 after issue. The hit is seen at age 2 and the re-check at age 6.
  localparam int HIT_AGE = 2;
  localparam int RECHECK_AGE = 6;

  pass_t       stage [1:RECHECK_AGE];
  logic [63:0] tag [1:HIT_AGE];
  outcome_t    outcome [HIT_AGE+1:RECHECK_AGE];
  pass_t       moved [1:RECHECK_AGE];

  // Squash as the passes move one age on
  always_comb begin
    for (int a = 1; a <= RECHECK_AGE; a++) begin
      moved[a] = (a == 1) ? issued : stage[a-1];
      moved[a].squash = moved[a].squash || kill_recheck || (kill_hit && a <= HIT_AGE);
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 1; a <= RECHECK_AGE; a++) begin
      if (!reset_n) begin
        stage[a].valid <= 1'b0;
        stage[a].squash <= 1'b0;
      end else begin
        stage[a].valid <= moved[a].valid;
        stage[a].squash <= moved[a].squash;
      end
      stage[a].entry <= moved[a].entry;
      stage[a].port_slice <= moved[a].port_slice;
      stage[a].lanes <= moved[a].lanes;
      stage[a].lane_port <= moved[a].lane_port;
      stage[a].quad_lanes <= moved[a].quad_lanes;
      stage[a].set <= moved[a].set;
    end
  end

  // Line tags, needed only up to the hit stage for a fill request
  always_ff @(posedge clk) begin
    tag[1] <= issued_tag;
    tag[2] <= tag[1];
  end

  // Hit-stage outcome, kept to the re-check
  always_ff @(posedge clk) begin
    for (int a = HIT_AGE + 1; a <= RECHECK_AGE; a++) begin
      if (!reset_n) begin
        outcome[a] <= '0;
      end else if (a == HIT_AGE + 1) begin
        outcome[a] <= hit_outcome;
      end else begin
        outcome[a] <= outcome[a-1];
      end
    end
  end

  assign at_hit = stage[HIT_AGE];
  assign at_hit_tag = tag[HIT_AGE];
  assign at_recheck = stage[RECHECK_AGE];
  assign recheck_outcome = outcome[RECHECK_AGE];

endmodule
