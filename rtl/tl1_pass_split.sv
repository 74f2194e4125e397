// Next pass of a quad: its lanes, the lanes of its second line, and whether it is the last
module tl1_pass_split
  import tl1_pkg::*;
(
  input  logic [159:0] addr,
  input  logic [3:0]   pending,
  output logic [3:0]   pass_lanes,
  output logic [3:0]   port1_lanes,
  output logic         last
);

  logic [LINE_BITS-1:0] line [LANES];
  logic [4:0]           place [LANES];
  logic [3:0]           same_line [LANES];
  logic [3:0]           conflict [LANES];
  logic [3:0]           first_pick;
  logic [3:0]           first_lanes;
  logic [3:0]           lane_conflict;
  logic [3:0]           line_conflict;
  logic [3:0]           candidate;
  logic [3:0]           second_pick;
  logic [3:0]           second_lanes;

  // A[4] picks the data macro only at 8 ways.
  localparam logic [4:0] PLACE_BITS = (WAYS == 8) ? 5'h1f : 5'h0f;

  // Line and bank place of each lane
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      line[i] = addr[40*i+2 +: LINE_BITS];
      place[i] = addr[40*i +: 5] & PLACE_BITS;
    end
  end

  // Pairwise line match and bank conflict
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_line[i][j] = (line[i] == line[j]);
        conflict[i][j] = !same_line[i][j] && (place[i] == place[j]);
      end
    end
  end

  // First line: the line of the lowest pending lane
  always_comb begin
    first_pick = pending & ~(pending << 1) & ~(pending << 2) & ~(pending << 3);
    for (int i = 0; i < LANES; i++) begin
      first_lanes[i] = pending[i] && ((same_line[i] & first_pick) != 4'b0);
    end
  end

  // A candidate line must not share a bank place with the first line in any of
  // its pending lanes, because the pass serves all of them.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_conflict[i] = pending[i] && ((conflict[i] & first_lanes) != 4'b0);
    end
    for (int i = 0; i < LANES; i++) begin
      line_conflict[i] = ((same_line[i] & lane_conflict) != 4'b0);
    end
    candidate = pending & ~first_lanes & ~line_conflict;
  end

  // Second line: the line of the lowest candidate
  always_comb begin
    second_pick = candidate & ~(candidate << 1) & ~(candidate << 2) & ~(candidate << 3);
    for (int i = 0; i < LANES; i++) begin
      second_lanes[i] = pending[i] && ((same_line[i] & second_pick) != 4'b0);
    end
  end

  assign pass_lanes = first_lanes | second_lanes;
  assign port1_lanes = second_lanes;
  assign last = ((pending & ~pass_lanes) == 4'b0);

endmodule
