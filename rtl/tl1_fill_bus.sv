// Fill write buses retimed halfway between the fill unit and the far slices
module tl1_fill_bus
  import tl1_pkg::*;
(
  input  logic                  clk,
  input  logic                  run,

  // from the fill unit
  input  logic                  fill_done_in,
  input  logic [SLICES-1:0]     dw_valid_in,
  input  logic [1:0]            dw_bank_in,
  input  logic [SET_BITS-1:0]   dw_set_in,
  input  logic [WAY_BITS-1:0]   dw_way_in,
  input  logic [WORD_BITS-1:0]  dw_data_in,
  input  logic [CHECK_BITS-1:0] dw_check_in,
  input  logic [SLICES-1:0]     tw_valid_in,
  input  logic [SET_BITS-1:0]   tw_set_in,
  input  logic [WAY_BITS-1:0]   tw_way_in,
  input  logic [TAG_BITS-1:0]   tw_tag_in,
  input  logic                  tw_flip_in,
  input  logic                  tw_flip_copy_in,
  input  logic [5:0]            tw_flip_bit_in,

  // to the sequencer and the slices
  output logic                  fill_done,
  output logic [SLICES-1:0]     dw_valid,
  output logic [1:0]            dw_bank,
  output logic [SET_BITS-1:0]   dw_set,
  output logic [WAY_BITS-1:0]   dw_way,
  output logic [WORD_BITS-1:0]  dw_data,
  output logic [CHECK_BITS-1:0] dw_check,
  output logic [SLICES-1:0]     tw_valid,
  output logic [SET_BITS-1:0]   tw_set,
  output logic [WAY_BITS-1:0]   tw_way,
  output logic [TAG_BITS-1:0]   tw_tag,
  output logic                  tw_flip,
  output logic                  tw_flip_copy,
  output logic [5:0]            tw_flip_bit
);

  // fill_done keeps its lead of one cycle over the tag write.
  always_ff @(posedge clk) begin
    if (!run) begin
      fill_done <= 1'b0;
      dw_valid <= '0;
      tw_valid <= '0;
    end else begin
      fill_done <= fill_done_in;
      dw_valid <= dw_valid_in;
      tw_valid <= tw_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    dw_bank <= dw_bank_in;
    dw_set <= dw_set_in;
    dw_way <= dw_way_in;
    dw_data <= dw_data_in;
    dw_check <= dw_check_in;
    tw_set <= tw_set_in;
    tw_way <= tw_way_in;
    tw_tag <= tw_tag_in;
    tw_flip <= tw_flip_in;
    tw_flip_copy <= tw_flip_copy_in;
    tw_flip_bit <= tw_flip_bit_in;
  end

endmodule
