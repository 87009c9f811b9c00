// written for scripts/check_sram_pins.py: write enable from a flop with an asynchronous reset,
// one address bit from a gate; the check must reject both
module pic_top (clk, rst_n, we_in, addr_in);
  input clk;
  input rst_n;
  input we_in;
  input [8:0] addr_in;
  wire one;
  wire zero;
  wire we_q;
  wire addr0;
  wire [63:0] dout;
  sg13g2_tiehi u_tie_high (
    .L_HI(one)
  );
  sg13g2_tielo u_tie_low (
    .L_LO(zero)
  );
  sg13g2_dfrbpq_1 u_we_reg (
    .CLK(clk),
    .D(we_in),
    .Q(we_q),
    .RESET_B(rst_n)
  );
  sg13g2_nand2_1 u_addr_gate (
    .A(addr_in[0]),
    .B(addr_in[1]),
    .Y(addr0)
  );
  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_ADDR({ zero, zero, zero, zero, zero, zero, zero, zero, addr0 }),
    .A_CLK(clk),
    .A_DLY(one),
    .A_DOUT(dout),
    .A_MEN(one),
    .A_REN(one),
    .A_WEN(we_q)
  );
endmodule
