// Reset synchronisers and retiming for clk and reg_clk, and the port enables
module tl1_reset
  import tl1_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  output logic clk_sync_n,
  output logic clk_run,
  output logic reg_run,
  output logic reg_run_clk,
  output logic regfile_run,
  output logic fill_port_en,
  output logic rsp_port_en,
  output logic req_port_en,
  output logic reg_port_en,
  output logic reg_response_en,
  output logic fill_take_en,
  output logic req_take_en,
  output logic reg_take_en,
  output logic reg_response_take_en
);

  logic                    reg_sync_n;
  logic [RESET_STAGES-1:0] clk_stages;
  logic [RESET_STAGES-1:0] reg_stages;
  logic                    clk_run_reg;
  logic                    fill_stage;
  logic                    rsp_stage;
  logic                    req_stage;
  logic                    req_reg_stage;
  logic                    fill_sync_n;
  logic                    rsp_sync_n;
  logic                    req_sync_n;

  // synchronisers
  tl1_rst_sync u_clk_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (clk_sync_n)
  );

  tl1_rst_sync u_reg_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (reg_sync_n)
  );

  // retiming, the same count as inside every partition
  always_ff @(posedge clk) begin
    clk_stages[0] <= clk_sync_n;
    for (int stage = 1; stage < RESET_STAGES; stage++) begin
      clk_stages[stage] <= clk_stages[stage-1];
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_stages[0] <= reg_sync_n;
    for (int stage = 1; stage < RESET_STAGES; stage++) begin
      reg_stages[stage] <= reg_stages[stage-1];
    end
  end

  assign clk_run = clk_stages[RESET_STAGES-1];
  assign reg_run = reg_stages[RESET_STAGES-1];

  // each domain's retimed reset as seen by the other
  always_ff @(posedge clk) begin
    reg_run_clk <= reg_run;
  end

  always_ff @(posedge reg_clk) begin
    clk_run_reg <= clk_run;
  end

  // The register file's clk logic leaves rst_n's reset one clk edge after
  // the register port closes and stays out of it until then, so that every
  // address or data word that the port took before it closed is carried out
  // and answered.
  always_ff @(posedge clk) begin
    regfile_run <= clk_run_reg;
  end

  // Each group of ports has its own synchroniser and its own copy of the
  // last retiming stage, placed at its pins, because one set of flops cannot
  // be at the north, south and east edges at once. A port's synchroniser may
  // release a cycle later than the main one, but its enable still rises with
  // its stage copy, on the same edge as clk_run or reg_run.
  tl1_rst_sync u_fill_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (fill_sync_n)
  );

  tl1_rst_sync u_rsp_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (rsp_sync_n)
  );

  tl1_rst_sync u_req_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (req_sync_n)
  );

  always_ff @(posedge clk) begin
    fill_stage <= clk_stages[RESET_STAGES-2];
    rsp_stage <= clk_stages[RESET_STAGES-2];
    req_stage <= clk_stages[RESET_STAGES-2];
  end

  always_ff @(posedge reg_clk) begin
    req_reg_stage <= reg_stages[RESET_STAGES-2];
  end

  // Ports take transfers under these enables, which change on clock edges
  // only. A synchroniser's output, which falls with its pin, reaches no flop
  // but a first retiming stage.
  assign fill_take_en = fill_stage;
  assign req_take_en = req_stage & req_reg_stage;
  assign reg_take_en = reg_run & clk_run_reg;
  assign reg_response_take_en = reg_run;

  // A port's outputs fall with the pin of a reset that also resets its
  // neighbour. Under the other domain's reset the port closes on a clock
  // edge, when its take enable falls, because the neighbour runs on and
  // counts a transfer as taken by the ready that it saw at that edge.
  assign fill_port_en = fill_sync_n & fill_take_en;
  assign rsp_port_en = rsp_sync_n & rsp_stage;
  assign req_port_en = req_sync_n & req_take_en;
  assign reg_port_en = reg_sync_n & reg_take_en;

  // A committed register response stays valid through a reset of clk alone,
  // because the AXI4-Lite master is not reset with it.
  assign reg_response_en = reg_sync_n & reg_response_take_en;

endmodule
