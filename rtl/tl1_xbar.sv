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

  // The slices of each half of the strip are merged first, beside them, so
  // that each bit crosses the middle of the south band on one wire and not
  // on two. The halves are kept as wires because synthesis would otherwise
  // build one gate over all four slices, which draws every far slice's wire
  // across the band.
  localparam int HALF = SLICES / 2;

  (* keep *)
  logic [1:0][LANES*WORD_BITS-1:0] half_data;
  (* keep *)
  logic [1:0][LANES-1:0]           half_err;
  (* keep *)
  logic [1:0][LANES-1:0]           half_dbl;
  (* keep *)
  logic [1:0][2*LANES-1:0]         half_corr;
  logic [LANES*WORD_BITS-1:0]      data_any;
  logic [LANES-1:0]                err_any;
  logic [LANES-1:0]                dbl_any;
  logic [2*LANES-1:0]              corr_any;

  // Slices drive zeros on lanes they did not serve, so an OR merges them.
  always_comb begin
    half_data = '0;
    half_err = '0;
    half_dbl = '0;
    half_corr = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      half_data[slice / HALF] = half_data[slice / HALF] | slice_data[slice];
      half_err[slice / HALF] = half_err[slice / HALF] | slice_err[slice];
      half_dbl[slice / HALF] = half_dbl[slice / HALF] | slice_dbl[slice];
      half_corr[slice / HALF] = half_corr[slice / HALF] | slice_corr[slice];
    end
  end

  assign data_any = half_data[0] | half_data[1];
  assign err_any = half_err[0] | half_err[1];
  assign dbl_any = half_dbl[0] | half_dbl[1];
  assign corr_any = half_corr[0] | half_corr[1];

  always_ff @(posedge clk) begin
    lane_data <= data_any;
    lane_err <= err_any;
    lane_dbl <= dbl_any;
    lane_corr <= corr_any;
  end

endmodule
