module pic_mux #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] low,
  input  logic [WIDTH-1:0] high,
  output logic [WIDTH-1:0] out
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_mux2_1 u_cell (
      .A0 (low[i]),
      .A1 (high[i]),
      .S  (select),
      .X  (out[i])
    );
  end

endmodule
