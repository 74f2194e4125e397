// Victim choice and round-robin pointers of the slice's sets
module tl1_tag_replace
  import tl1_pkg::*;
  import tl1_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,

  input  logic                      advance,
  input  logic [SET_BITS-1:0]       advance_set,

  input  logic [1:0][SET_BITS-1:0]  read_set,
  input  logic [1:0][WAYS-1:0]      read_valid,
  output logic [1:0][WAY_BITS-1:0]  victim
);

  logic [SETS-1:0][WAY_INDEX_BITS-1:0] pointer;

  // The pointer moves on every fill of its set, whichever way the fill took.
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (!reset_n) begin
        pointer[set] <= '0;
      end else if (advance && advance_set == SET_BITS'(set)) begin
        pointer[set] <= pointer[set] + 1'b1;
      end
    end
  end

  // lowest invalid way, else the pointer
  for (genvar port = 0; port < 2; port++) begin : g_port
    always_comb begin
      victim[port] = WAY_BITS'(pointer[read_set[port]]);
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (!read_valid[port][way]) begin
          victim[port] = WAY_BITS'(way);
        end
      end
    end
  end

endmodule
