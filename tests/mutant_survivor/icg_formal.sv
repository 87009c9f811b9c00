module pic_icg (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // sg13g2_slgcp_1: enable latched while the clock is low
  logic open;

  always_latch begin
    if (!clk) begin
      open = enable || test_enable;
    end
  end

  assign gated_clk = clk && open;

endmodule
