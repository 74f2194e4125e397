// One data bank of a slice (one word of every line): data and check macros
// for the size in WAYS. A fill write takes the macro port over a read.
module tl1_bank
  import tl1_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic                                         clk,

  input  logic                                         write_valid,
  input  logic [SET_BITS-1:0]                          write_set,
  input  logic [WAY_BITS-1:0]                          write_way,
  input  logic [WORD_BITS-1:0]                         write_data,
  input  logic [CHECK_BITS-1:0]                        write_check,

  input  logic [BANK_MACROS-1:0]                       read_valid,
  input  logic [BANK_MACROS-1:0][BANK_INDEX_BITS-1:0]  read_index,
  output logic [BANK_MACROS-1:0][READ_WORD_BITS-1:0]   read_word
);

  if (WAYS == 2) begin : g_regfile

    // Six register files side by side hold data and check bits 18:0, with
    // the top bit of the last one spare.
    localparam int PIECES = 6;
    localparam int PIECE_BITS = 46;

    logic [PIECES*PIECE_BITS-1:0] write_word;
    logic [PIECES*PIECE_BITS-1:0] stored_word;
    logic [BANK_INDEX_BITS-1:0]   write_index;
    logic [4:0]                   spare_unused;

    assign write_word = {1'b0, write_check[READ_CHECK_BITS-1:0], write_data};
    assign write_index = {write_set, write_way[0]};

    for (genvar piece = 0; piece < PIECES; piece++) begin : g_piece
      tl1_sram_32x46 u_macro (
        .clk   (clk),
        .ren   (read_valid[0]),
        .raddr (read_index[0]),
        .rdata (stored_word[piece*PIECE_BITS+:PIECE_BITS]),
        .wen   (write_valid),
        .waddr (write_index),
        .wdata (write_word[piece*PIECE_BITS+:PIECE_BITS])
      );
    end

    assign read_word[0] = stored_word[READ_WORD_BITS-1:0];
    assign spare_unused = {write_way[2:1], write_check[20:19], stored_word[PIECES*PIECE_BITS-1]};

  end else begin : g_sram

    for (genvar macro = 0; macro < BANK_MACROS; macro++) begin : g_macro

      logic                       write_here;
      logic                       macro_ce;
      logic                       macro_clk;
      logic [BANK_INDEX_BITS-1:0] write_index;
      logic [BANK_INDEX_BITS-1:0] index;
      logic [WORD_BITS-1:0]       data_word;
      logic [READ_CHECK_BITS-1:0] check_word;
      logic [CHECK_BITS-READ_CHECK_BITS-1:0] check_spare_unused;

      // 8 ways: macro m holds the sets whose bit 0 is m
      if (WAYS == 8) begin : g_split
        assign write_here = write_valid && write_set[0] == 1'(macro);
        assign write_index = {write_set[SET_BITS-1:1], write_way};
      end else begin : g_whole
        logic way_unused;
        assign write_here = write_valid;
        assign write_index = {write_set, write_way[1:0]};
        assign way_unused = write_way[2];
      end

      assign index = write_here ? write_index : read_index[macro];
      assign macro_ce = write_here | read_valid[macro];

      // The pair's clock passes only in the cycles that read or write it,
      // since the macros draw their clock power on every edge, enabled or
      // not (specification, section Counted power). The macros see the
      // same edges with their enable high as they would ungated.
      tl1_icg u_clock_gate (
        .clk     (clk),
        .en      (macro_ce),
        .test_en (1'b0),
        .gclk    (macro_clk)
      );

      tl1_sram_64x256 u_data (
        .clk   (macro_clk),
        .ce    (macro_ce),
        .we    (write_here),
        .addr  (index),
        .wdata (write_data),
        .rdata (data_word)
      );

      tl1_sram_64x21 u_check (
        .clk   (macro_clk),
        .ce    (macro_ce),
        .we    (write_here),
        .addr  (index),
        .wdata (write_check),
        .rdata ({check_spare_unused, check_word})
      );

      assign read_word[macro] = {check_word, data_word};

    end

  end

endmodule
