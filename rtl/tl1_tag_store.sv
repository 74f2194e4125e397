// One copy of the slice's tags in flops, with two read ports and one write port
module tl1_tag_store
  import tl1_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,

  input  logic                                write_valid,
  input  logic [SET_BITS-1:0]                 write_set,
  input  logic [WAY_BITS-1:0]                 write_way,
  input  logic [ENTRY_BITS-1:0]               write_entry,

  input  logic                                clear_valid,
  input  logic [SET_BITS-1:0]                 clear_set,

  input  logic [1:0][SET_BITS-1:0]            read_set,
  output logic [1:0][WAYS-1:0][ENTRY_BITS-1:0] read_entry
);

  logic [SETS-1:0][WAYS-1:0]               valid;
  logic [SETS-1:0][WAYS-1:0][TAG_BITS-1:0] tag;

  // An invalidation and a fill never meet on one edge. Should they, the
  // fill's own entry is written last.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (!reset_n) begin
          valid[set][way] <= 1'b0;
        end else if (write_valid && write_set == SET_BITS'(set) && write_way == WAY_BITS'(way)) begin
          valid[set][way] <= write_entry[TAG_BITS];
        end else if (clear_valid && clear_set == SET_BITS'(set)) begin
          valid[set][way] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (write_valid && write_set == SET_BITS'(set) && write_way == WAY_BITS'(way)) begin
          tag[set][way] <= write_entry[TAG_BITS-1:0];
        end
      end
    end
  end

  // read ports
  for (genvar port = 0; port < 2; port++) begin : g_read
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign read_entry[port][way] = {valid[read_set[port]][way], tag[read_set[port]][way]};
    end
  end

endmodule
