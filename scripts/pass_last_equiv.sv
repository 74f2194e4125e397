// Last-pass flag two ways: the pass split's own, and the request register's copy

module tl1_last_from_split
  import tl1_pkg::*;
(
  input  logic [159:0] addr,
  input  logic [3:0]   pending,
  output logic         last
);

  tl1_pass_split u_split (
    .addr        (addr),
    .pending     (pending),
    .pass_lanes  (),
    .port1_lanes (),
    .last        (last)
  );

endmodule

// The lane matches are formed as the request register forms them from its
// inputs before it registers them with the quad.
module tl1_last_from_matches
  import tl1_pkg::*;
(
  input  logic [159:0] addr,
  input  logic [3:0]   pending,
  output logic         last
);

  logic [LINE_BITS-1:0] line [LANES];
  logic [4:0]           place [LANES];
  logic [3:0][3:0]      same_line;
  logic [3:0][3:0]      same_place;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line[lane] = addr[40*lane+2 +: LINE_BITS];
      place[lane] = addr[40*lane +: 5];
      if (WAYS != 8) begin
        place[lane][4] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_line[lane][other] = (line[lane] == line[other]);
        same_place[lane][other] = (place[lane] == place[other]);
      end
    end
  end

  tl1_pass_last u_last (
    .same_line  (same_line),
    .same_place (same_place),
    .pending    (pending),
    .last       (last)
  );

endmodule

// Both flags agree for every address and pending mask.
module tl1_pass_last_equiv (
  input  logic [159:0] addr,
  input  logic [3:0]   pending
);

  logic from_split;
  logic from_matches;

  tl1_last_from_split u_split (
    .addr    (addr),
    .pending (pending),
    .last    (from_split)
  );

  tl1_last_from_matches u_matches (
    .addr    (addr),
    .pending (pending),
    .last    (from_matches)
  );

  always_comb begin
    last_equal: assert (from_split == from_matches);
  end

endmodule
