// Response register at the south pins, and the status of the lanes it takes
module tl1_rsp_reg
  import tl1_pkg::*;
(
  input  logic                            clk,
  input  logic                            run,
  input  logic                            port_en,

  // crossbar stage
  input  logic [LANES-1:0][WORD_BITS-1:0] lane_data,
  input  logic [LANES-1:0]                lane_err,
  input  logic [LANES-1:0]                lane_dbl,
  input  logic [LANES-1:0][1:0]           lane_corr,

  // commit from the sequencer
  input  logic [LANES-1:0]                commit_lane_en,
  input  logic                            commit_valid,
  input  logic [LANES-1:0]                commit_lane_valid,

  // quad response port
  output logic                            rsp_valid,
  output logic [LANES-1:0]                rsp_lane_valid,
  output logic [LANES*WORD_BITS-1:0]      rsp_data,
  output logic [LANES-1:0]                rsp_err,

  // status of the lanes written, for the counters
  output logic [LANES-1:0][1:0]           written_corr,
  output logic [LANES-1:0]                written_dbl,
  output logic [LANES-1:0]                written_poison
);

  logic [LANES-1:0][WORD_BITS-1:0] data_q;
  logic [LANES-1:0]                err_q;
  logic                            valid_q;
  logic [LANES-1:0]                lane_valid_q;

  // Lanes served by earlier passes of the quad hold their data.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (commit_lane_en[lane]) begin
        data_q[lane] <= lane_data[lane];
      end
    end
  end

  // A lane that the committed quad does not have reports no error.
  always_ff @(posedge clk) begin
    if (!run) begin
      err_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (commit_lane_en[lane]) begin
          err_q[lane] <= lane_err[lane];
        end else if (commit_valid && !commit_lane_valid[lane]) begin
          err_q[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      valid_q <= 1'b0;
      lane_valid_q <= '0;
    end else begin
      valid_q <= commit_valid;
      lane_valid_q <= commit_lane_valid;
    end
  end

  assign rsp_valid = valid_q & port_en;
  assign rsp_lane_valid = lane_valid_q;
  assign rsp_data = data_q;
  assign rsp_err = err_q;

  // lane status
  always_ff @(posedge clk) begin
    if (!run) begin
      written_corr <= '0;
      written_dbl <= '0;
      written_poison <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        written_corr[lane] <= commit_lane_en[lane] ? lane_corr[lane] : 2'b00;
        written_dbl[lane] <= commit_lane_en[lane] & lane_dbl[lane];
        written_poison[lane] <= commit_lane_en[lane] & lane_err[lane] & ~lane_dbl[lane];
      end
    end
  end

endmodule
