// Return crossbar, the OR of the four slices' lanes with one register stage
module tl1_xbar
  import tl1_pkg::*;
(
  input  logic                                   clk,
  input  logic [SLICES-1:0][LANES*WORD_BITS-1:0] slice_data,
  input  logic [SLICES-1:0][LANES-1:0]           slice_err,
  input  logic [SLICES-1:0][LANES-1:0]           slice_dbl,
  input  logic [SLICES-1:0][2*LANES-1:0]         slice_corr,
  output logic [LANES*WORD_BITS-1:0]             lane_data,
  output logic [LANES-1:0]                       lane_err,
  output logic [LANES-1:0]                       lane_dbl,
  output logic [2*LANES-1:0]                     lane_corr
);

  logic [LANES*WORD_BITS-1:0] data_any;
  logic [LANES-1:0]           err_any;
  logic [LANES-1:0]           dbl_any;
  logic [2*LANES-1:0]         corr_any;

  // Slices drive zeros on lanes they did not serve, so an OR merges them.
  always_comb begin
    data_any = '0;
    err_any = '0;
    dbl_any = '0;
    corr_any = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      data_any = data_any | slice_data[slice];
      err_any = err_any | slice_err[slice];
      dbl_any = dbl_any | slice_dbl[slice];
      corr_any = corr_any | slice_corr[slice];
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= data_any;
    lane_err <= err_any;
    lane_dbl <= dbl_any;
    lane_corr <= corr_any;
  end

endmodule
