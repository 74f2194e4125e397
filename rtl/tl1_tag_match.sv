// Tag compare of every way for one read port
module tl1_tag_match
  import tl1_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic [WAYS-1:0][ENTRY_BITS-1:0] entry,
  input  logic [TAG_BITS-1:0]             tag,
  output logic [WAYS-1:0]                 match
);

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign match[way] = entry[way][TAG_BITS] && entry[way][TAG_BITS-1:0] == tag;
  end

endmodule
