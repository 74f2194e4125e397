// Syndrome of one SEC-DED code of a stored word
module tl1_ecc_dec
  import tl1_ecc_pkg::*;
#(
  parameter int DATA_BITS = ECC_LOWER_BITS
) (
  input  logic [DATA_BITS-1:0]      data,
  input  logic [ECC_CHECK_BITS-1:0] check,
  output logic [ECC_CHECK_BITS-1:0] syndrome
);

  for (genvar row = 0; row < ECC_CHECK_BITS; row++) begin : g_syndrome
    assign syndrome[row] = check[row] ^ (^(data & ECC_ROWS[row][DATA_BITS-1:0]));
  end

endmodule
