// Edge detector that turns a toggle written on reg_clk into one clk pulse
module tl1_oneshot (
  input  logic clk,
  input  logic enable,
  input  logic toggle,
  output logic pulse
);

  logic seen;

  // reg_clk is a gated branch of clk, so the toggle is sampled directly.
  // seen follows the toggle through either reset, which gives no pulse.
  always_ff @(posedge clk) begin
    seen <= toggle;
  end

  assign pulse = enable & (toggle ^ seen);

endmodule
