// 8 of 10 flops sit behind a working clock gate, below the 85% target. The gate whose
// enable is tied high stops no clock, so its flop counts as ungated.
module gating_bad (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input [9:0] d;
  output [9:0] q;
  wire clk_root;
  wire clk_gated;
  wire clk_branch;
  wire clk_always;
  wire high;

  sg13g2_buf_4 root_buffer (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 bank_gate (.GATE(enable), .SCE(1'b0), .CLK(clk_root), .GCLK(clk_gated));
  sg13g2_buf_2 branch_buffer (.A(clk_gated), .X(clk_branch));
  sg13g2_tiehi tie (.L_HI(high));
  sg13g2_slgcp_1 open_gate (.GATE(high), .SCE(1'b0), .CLK(clk_root), .GCLK(clk_always));
  sg13g2_dfrbpq_1 bank_0 (.CLK(clk_gated), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 bank_1 (.CLK(clk_gated), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 bank_2 (.CLK(clk_gated), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 bank_3 (.CLK(clk_gated), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 bank_4 (.CLK(clk_branch), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 bank_5 (.CLK(clk_branch), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
  sg13g2_dfrbpq_1 bank_6 (.CLK(clk_branch), .D(d[6]), .RESET_B(rst_n), .Q(q[6]));
  sg13g2_dfrbpq_1 bank_7 (.CLK(clk_branch), .D(d[7]), .RESET_B(rst_n), .Q(q[7]));
  sg13g2_dfrbpq_1 bank_8 (.CLK(clk_always), .D(d[8]), .RESET_B(rst_n), .Q(q[8]));
  sg13g2_dfrbpq_1 bank_9 (.CLK(clk_root), .D(d[9]), .RESET_B(rst_n), .Q(q[9]));
endmodule
