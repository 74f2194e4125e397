// SEC-DED check word of one 256-bit fill beat
module tl1_ecc_enc
  import tl1_ecc_pkg::*;
(
  input  logic [255:0] data,
  input  logic         poison,
  output logic [20:0]  check
);

  logic [ECC_UPPER_BITS-1:0] upper;

  assign upper = {poison, data[255:128]};

  for (genvar row = 0; row < ECC_CHECK_BITS; row++) begin : g_row
    assign check[row] = ^(data[127:0] & ECC_ROWS[row][ECC_LOWER_BITS-1:0]);
    assign check[ECC_CHECK_BITS+row] = ^(upper & ECC_ROWS[row]);
  end

  assign check[18] = poison;
  assign check[20:19] = 2'b00;

endmodule
