module pic_sram_512x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  // Every read returns the miter's free word, the same in both copies. No control decision
  // of pic_cancel depends on the data read, so the store's contents are left out.
  always_ff @(posedge clk) begin
    if (en && !we) begin
      rdata <= mutant_miter.read_data;
    end
  end

endmodule
