module pic_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  if (RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= '0;
        q <= '0;
      end else begin
        stage <= d;
        q <= stage;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
