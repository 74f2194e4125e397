// One response lane of a slice: word select, ECC syndromes, correction into the lane output register
module tl1_lane_path
  import tl1_pkg::*;
  import tl1_ecc_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset_n,

  input  logic [LANE_SOURCES-1:0][READ_WORD_BITS-1:0] source_word,
  input  logic [LANE_SOURCES-1:0]                     source_select,
  input  logic                                        served,

  output logic                                        lane_valid,
  output logic [WORD_BITS-1:0]                        lane_data,
  output logic                                        lane_err,
  output logic                                        lane_dbl,
  output logic [1:0]                                  lane_corr
);

  // Word select in two halves, even and odd banks. The macros of each half
  // face one channel, so a half's gates can stay beside their pins and only
  // its result crosses to the other channel. The halves are kept as wires
  // because synthesis would otherwise pair sources across the channels.
  (* keep *)
  logic [1:0][READ_WORD_BITS-1:0] half_selected;
  logic [READ_WORD_BITS-1:0]      selected;
  logic [READ_WORD_BITS-1:0]      word_q;
  logic                           served_q;

  always_comb begin
    half_selected = '0;
    for (int source = 0; source < LANE_SOURCES; source++) begin
      half_selected[(source / BANK_MACROS) % 2] = half_selected[(source / BANK_MACROS) % 2]
          | (source_word[source] & {READ_WORD_BITS{source_select[source]}});
    end
  end

  assign selected = half_selected[0] | half_selected[1];

  always_ff @(posedge clk) begin
    word_q <= selected;
  end

  // syndromes (edge 6)
  logic [ECC_CHECK_BITS-1:0] lower_syndrome;
  logic [ECC_CHECK_BITS-1:0] upper_syndrome;

  tl1_ecc_dec #(
    .DATA_BITS (ECC_LOWER_BITS)
  ) u_lower (
    .data     (word_q[127:0]),
    .check    (word_q[WORD_BITS+8:WORD_BITS]),
    .syndrome (lower_syndrome)
  );

  tl1_ecc_dec #(
    .DATA_BITS (ECC_UPPER_BITS)
  ) u_upper (
    .data     ({word_q[WORD_BITS+18], word_q[255:128]}),
    .check    (word_q[WORD_BITS+17:WORD_BITS+9]),
    .syndrome (upper_syndrome)
  );

  // The word passes edge 6 as read and is corrected on its way to the lane
  // output register. The syndrome trees fill the cycle before, and with the
  // correction in it as well that cycle missed setup after routing.
  logic [WORD_BITS-1:0]      data_q;
  logic                      poison_q;
  logic [ECC_CHECK_BITS-1:0] lower_syndrome_q;
  logic [ECC_CHECK_BITS-1:0] upper_syndrome_q;
  logic                      served_corrected_q;

  always_ff @(posedge clk) begin
    data_q <= word_q[WORD_BITS-1:0];
    poison_q <= word_q[WORD_BITS+18];
    lower_syndrome_q <= lower_syndrome;
    upper_syndrome_q <= upper_syndrome;
  end

  // correction (cycle 6)
  logic [ECC_LOWER_BITS-1:0] lower_flip;
  logic [ECC_UPPER_BITS-1:0] upper_flip;
  logic                      poison;

  for (genvar column = 0; column < ECC_LOWER_BITS; column++) begin : g_lower_flip
    assign lower_flip[column] = lower_syndrome_q == ECC_COLUMNS[column];
  end

  for (genvar column = 0; column < ECC_UPPER_BITS; column++) begin : g_upper_flip
    assign upper_flip[column] = upper_syndrome_q == ECC_COLUMNS[column];
  end

  assign poison = poison_q ^ upper_flip[128];

  // Error class from the registered syndromes. A nonzero syndrome that names
  // no single bit is uncorrectable.
  logic lower_single;
  logic upper_single;
  logic lower_double;
  logic upper_double;

  assign lower_single = ECC_LOWER_CORRECTABLE[lower_syndrome_q];
  assign upper_single = ECC_UPPER_CORRECTABLE[upper_syndrome_q];
  assign lower_double = (|lower_syndrome_q) & ~lower_single;
  assign upper_double = (|upper_syndrome_q) & ~upper_single;

  // lane outputs (edge 7)
  always_ff @(posedge clk) begin
    lane_data <= data_q ^ {upper_flip[127:0], lower_flip};
    lane_err <= lower_double | upper_double | poison;
    lane_dbl <= lower_double | upper_double;
    lane_corr <= {upper_single, lower_single};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      served_q <= 1'b0;
      served_corrected_q <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      served_q <= served;
      served_corrected_q <= served_q;
      lane_valid <= served_corrected_q;
    end
  end

endmodule
