module pic_ingest (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_block,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_pnroll,
  output logic        ing_valid,
  output logic [63:0] ing_data0,
  output logic [63:0] ing_data1,
  output logic [17:0] ing_last_n,
  output logic        pn_roll,
  output logic [1:0]  pn_period,
  output logic        pn_known,
  output logic        pn_realign
);

  // port registers
  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_roll;
  logic        clk_port;

  pic_icg u_icg_port (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_port)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk_port) begin
    sample_data <= smp_data;
    sample_roll <= smp_pnroll;
  end

  // sample numbering
  logic [17:0] count;
  logic [17:0] count_next;
  logic [17:0] count_step;
  logic        accept;
  logic        known;
  logic        realign;
  logic        clk_count;

  assign count_step = count + 18'd1;
  assign accept = sample_valid && !core_block && (known || sample_roll);
  assign realign = accept && sample_roll && known && (count_step[15:0] != 16'd0);
  assign count_next = sample_roll ? {count[17:16] + 2'd1, 16'd0} : count_step;

  pic_icg u_icg_count (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  // the count starts one below period 0, so the first roll lands on
  // period 0 through the same increment as every later roll
  always_ff @(posedge clk_count or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= '1;
      known <= 1'b0;
    end else begin
      count <= count_next;
      known <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pn_roll <= 1'b0;
      pn_realign <= 1'b0;
      pn_period <= '0;
    end else begin
      pn_roll <= accept && sample_roll;
      pn_realign <= realign;
      if (accept && sample_roll) begin
        pn_period <= count_next[17:16];
      end
    end
  end

  assign pn_known = known;

  // word assembly
  logic [1:0]  position;
  logic [2:0]  hold_enable;
  logic [2:0]  clk_hold;
  logic [2:0][31:0] held;

  assign position = count_next[1:0];

  for (genvar j = 0; j < 3; j++) begin : g_hold
    assign hold_enable[j] = accept && (position == 2'(j));

    pic_icg u_icg_hold (
      .clk         (clk),
      .enable      (hold_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (clk_hold[j])
    );

    logic [31:0] sample;

    always_ff @(posedge clk_hold[j]) begin
      sample <= sample_data;
    end

    assign held[j] = sample;
  end

  // the fourth sample goes out straight from the port register and the
  // ring captures the word in the cycle that completes it
  assign ing_valid = accept && (position == 2'd3);
  assign ing_last_n = count_next;
  assign ing_data0 = {sample_data[15:0], held[2][15:0], held[1][15:0], held[0][15:0]};
  assign ing_data1 = {sample_data[31:16], held[2][31:16], held[1][31:16], held[0][31:16]};

endmodule
