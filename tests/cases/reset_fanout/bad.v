// A reset synchroniser whose output reaches a data flop through an AND gate
module reset_fanout_bad (clk, rst_n, valid, taken);
  input clk;
  input rst_n;
  input valid;
  output taken;
  wire meta_n;
  wire meta;
  wire sync_n;
  wire sync;
  wire stage;
  wire take;
  wire taken_n;
  DFFASRHQNx1_ASAP7_75t_L sync_first (.QN(meta), .CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_L sync_first_inv (.A(meta), .Y(meta_n));
  DFFASRHQNx1_ASAP7_75t_L sync_out (.QN(sync), .CLK(clk), .D(meta_n), .RESETN(rst_n), .SETN(1'b1));
  INVx1_ASAP7_75t_L sync_out_inv (.A(sync), .Y(sync_n));
  DFFHQNx1_ASAP7_75t_L retime (.QN(stage), .CLK(clk), .D(sync_n));
  AND2x2_ASAP7_75t_L gate (.A(valid), .B(sync_n), .Y(take));
  DFFHQNx1_ASAP7_75t_L taken_reg (.QN(taken_n), .CLK(clk), .D(take));
  INVx1_ASAP7_75t_L taken_inv (.A(taken_n), .Y(taken));
endmodule
