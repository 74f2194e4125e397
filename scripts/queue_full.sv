// Retry queue never full, on the sequencer with its full flag brought out

// Quads come through the request register from free request ports. Every
// lookup gets a hit or a miss on its port at the hit stage, two edges after
// the issue register, as the slices give it. Faults, races, victims and fill
// completions are left free.
module tl1_queue_full_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [3:0]   req_lane_valid,
  input  logic [159:0] req_addr,
  input  logic [7:0]   sl_hit,
  input  logic [7:0]   sl_miss,
  input  logic [23:0]  sl_victim,
  input  logic [7:0]   sl_rc_fault,
  input  logic [7:0]   sl_rc_race,
  input  logic         fill_done
);

  logic         rq_valid;
  logic [159:0] rq_addr;
  logic [3:0]   rq_lane_valid;
  logic [3:0]   rq_pending;
  logic         issue_stop;
  logic         issue_flush;
  logic [7:0]   lk_valid;
  logic         queue_full_next;
  logic         reset_n;
  logic [7:0]   lk_age1 = '0;
  logic [7:0]   lk_age2 = '0;
  logic [2:0]   reset_cycles = '0;

  tl1_req_reg u_req_reg (
    .clk            (clk),
    .run            (reset_n),
    .port_en        (1'b1),
    .take_en        (1'b1),
    .req_valid      (req_valid),
    .req_ready      (),
    .req_lane_valid (req_lane_valid),
    .req_addr       (req_addr),
    .rq_valid       (rq_valid),
    .rq_addr        (rq_addr),
    .rq_lane_valid  (rq_lane_valid),
    .rq_pending     (rq_pending),
    .issue_stop     (issue_stop),
    .issue_flush    (issue_flush)
  );

  tl1_seq u_seq (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (),
    .rq_valid          (rq_valid),
    .rq_addr           (rq_addr),
    .rq_lane_valid     (rq_lane_valid),
    .rq_pending        (rq_pending),
    .issue_stop        (issue_stop),
    .issue_flush       (issue_flush),
    .lk_valid          (lk_valid),
    .lk_set            (),
    .lk_tag            (),
    .lk_lane_valid     (),
    .lk_lane_port      (),
    .lk_lane_bank      (),
    .inv_valid         (),
    .inv_set           (),
    .sl_hit            (sl_hit),
    .sl_miss           (sl_miss),
    .sl_victim         (sl_victim),
    .sl_rc_fault       (sl_rc_fault),
    .sl_rc_race        (sl_rc_race),
    .fill_req_valid    (),
    .fill_req_line     (),
    .fill_req_way      (),
    .fill_done         (fill_done),
    .commit_lane_en    (),
    .commit_valid      (),
    .commit_lane_valid (),
    .event_fault       (),
    .event_race        (),
    .event_replay      (),
    .stopped           (),
    .queue_full_next   (queue_full_next),
    .reset_n           (reset_n)
  );

  always_ff @(posedge clk) begin
    lk_age1 <= lk_valid;
    lk_age2 <= lk_age1;
    if (reset_cycles != 3'd4) begin
      reset_cycles <= reset_cycles + 3'd1;
    end
  end

  // reset held for the synchroniser and both retiming stages
  always_comb begin
    if (reset_cycles != 3'd4) begin
      assume (!rst_n);
    end
    assume ((sl_hit & sl_miss) == 8'b0);
    assume (((sl_hit | sl_miss) & lk_age2) == lk_age2);
    if (reset_cycles == 3'd4 && reset_n) begin
      queue_never_full: assert (!queue_full_next);
    end
  end

endmodule

