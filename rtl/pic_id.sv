module pic_id #(
  parameter logic [7:0] REVISION = 8'h00
) (
  output logic [7:0] revision
);

  // Every bit has both tie cells, and the unused one is kept, so that a later
  // revision moves the bit to the other cell by a change of metal alone.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    (* keep *)
    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *)
    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
