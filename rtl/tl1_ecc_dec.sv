// Syndrome and single-bit correction of one SEC-DED code of a stored word
module tl1_ecc_dec
  import tl1_ecc_pkg::*;
#(
  parameter int DATA_BITS = ECC_LOWER_BITS
) (
  input  logic [DATA_BITS-1:0]      data,
  input  logic [ECC_CHECK_BITS-1:0] check,
  output logic [DATA_BITS-1:0]      corrected,
  output logic [ECC_CHECK_BITS-1:0] syndrome
);

  logic [DATA_BITS-1:0] data_flip;

  for (genvar row = 0; row < ECC_CHECK_BITS; row++) begin : g_syndrome
    assign syndrome[row] = check[row] ^ (^(data & ECC_ROWS[row][DATA_BITS-1:0]));
  end

  for (genvar column = 0; column < DATA_BITS; column++) begin : g_column
    assign data_flip[column] = syndrome == ECC_COLUMNS[column];
  end

  assign corrected = data ^ data_flip;

endmodule
