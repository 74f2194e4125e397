// Hsiao SEC-DED matrix shared by the fill encoder and the lane decoders
package tl1_ecc_pkg;

  localparam int ECC_CHECK_BITS = 9;
  localparam int ECC_LOWER_BITS = 128;
  localparam int ECC_UPPER_BITS = 129;
  localparam int ECC_ORBITS = 5;

  function automatic int ecc_weight(logic [8:0] value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      count += int'(value[bit_index]);
    end
    return count;
  endfunction

  function automatic logic [8:0] ecc_rotate(logic [8:0] value, int amount);
    logic [8:0] result;
    result = value;
    for (int step = 0; step < amount; step++) begin
      result = {result[7:0], result[8]};
    end
    return result;
  endfunction

  // A weight-5 code heads its rotation orbit when no rotation of it is smaller.
  function automatic logic ecc_orbit_head(logic [8:0] value);
    logic head;
    head = 1'b1;
    for (int amount = 1; amount < 9; amount++) begin
      if (ecc_rotate(value, amount) < value) begin
        head = 1'b0;
      end
    end
    return head;
  endfunction

  // Data columns: the 84 weight-3 codes in ascending order, then the nine
  // rotations of each of the first five weight-5 orbits. Whole orbits give
  // every row of the upper code 53 ones. Column 128 is the poison bit.
  function automatic logic [ECC_UPPER_BITS-1:0][8:0] ecc_columns();
    logic [ECC_UPPER_BITS-1:0][8:0] table_out;
    int count;
    int orbits;
    table_out = '0;
    count = 0;
    orbits = 0;
    for (int value = 0; value < 512; value++) begin
      if (ecc_weight(value[8:0]) == 3) begin
        table_out[count] = value[8:0];
        count++;
      end
    end
    for (int value = 0; value < 512; value++) begin
      if (ecc_weight(value[8:0]) == 5 && orbits < ECC_ORBITS && ecc_orbit_head(value[8:0])) begin
        for (int amount = 0; amount < 9; amount++) begin
          table_out[count] = ecc_rotate(value[8:0], amount);
          count++;
        end
        orbits++;
      end
    end
    return table_out;
  endfunction

  localparam logic [ECC_UPPER_BITS-1:0][8:0] ECC_COLUMNS = ecc_columns();

  // Row r: the data bits that check bit r covers
  function automatic logic [8:0][ECC_UPPER_BITS-1:0] ecc_rows();
    logic [ECC_UPPER_BITS-1:0][8:0] columns;
    logic [8:0][ECC_UPPER_BITS-1:0] table_out;
    columns = ecc_columns();
    for (int row = 0; row < 9; row++) begin
      for (int column = 0; column < ECC_UPPER_BITS; column++) begin
        table_out[row][column] = columns[column][row];
      end
    end
    return table_out;
  endfunction

  localparam logic [8:0][ECC_UPPER_BITS-1:0] ECC_ROWS = ecc_rows();

  // Syndromes that name one bit: a data column or a check bit
  function automatic logic [511:0] ecc_correctable(int data_bits);
    logic [ECC_UPPER_BITS-1:0][8:0] columns;
    logic [511:0] table_out;
    columns = ecc_columns();
    table_out = '0;
    for (int row = 0; row < 9; row++) begin
      table_out[1 << row] = 1'b1;
    end
    for (int column = 0; column < data_bits; column++) begin
      table_out[columns[column]] = 1'b1;
    end
    return table_out;
  endfunction

  localparam logic [511:0] ECC_LOWER_CORRECTABLE = ecc_correctable(ECC_LOWER_BITS);
  localparam logic [511:0] ECC_UPPER_CORRECTABLE = ecc_correctable(ECC_UPPER_BITS);

endpackage
