// Whether the next pass of a quad is its last, as tl1_pass_split decides it,
// from the lanes' pairwise line and bank matches, which the request register
// keeps beside the quad
module tl1_pass_last
  import tl1_pkg::*;
(
  input  logic [3:0][3:0] same_line,
  input  logic [3:0][3:0] same_place,
  input  logic [3:0]      pending,
  output logic            last
);

  logic [3:0] rest;
  logic       one_line;
  logic       clash;
  logic [3:0] last_after;

  // For each choice of first lane, the lanes outside its line must share one
  // line and have no bank conflict with it.
  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      rest = pending & ~same_line[first];
      one_line = 1'b1;
      clash = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (rest[lane] && rest[other] && !same_line[lane][other]) begin
            one_line = 1'b0;
          end
          if (pending[lane] && same_line[first][lane] && rest[other] && same_place[lane][other]) begin
            clash = 1'b1;
          end
        end
      end
      last_after[first] = one_line & ~clash;
    end
  end

  // the first lane is the lowest pending one
  always_comb begin
    if (pending[0]) begin
      last = last_after[0];
    end else if (pending[1]) begin
      last = last_after[1];
    end else if (pending[2]) begin
      last = last_after[2];
    end else if (pending[3]) begin
      last = last_after[3];
    end else begin
      last = 1'b1;
    end
  end

endmodule
