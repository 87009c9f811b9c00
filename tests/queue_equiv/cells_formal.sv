module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  // enable latched while the clock is low
  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE || SCE;
    end
  end

  assign GCLK = CLK && open;

endmodule

module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
