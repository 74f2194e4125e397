// 32-bit event counter on clk, wrapping, cleared by a one-cycle pulse
module tl1_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 run,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  // An event in the cycle of a clear is counted after it.
  always_ff @(posedge clk) begin
    if (!run) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(step);
    end else begin
      count <= count + 32'(step);
    end
  end

endmodule
