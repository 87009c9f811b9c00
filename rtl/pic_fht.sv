module pic_fht (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        gate_fht,

  input  logic        wc_valid,
  input  logic [11:0] wc_i,
  input  logic [11:0] wc_q,
  input  logic        wc_first,
  input  logic        wc_last,
  input  logic [7:0]  wc_finger,
  input  logic [5:0]  wc_user,
  input  logic        wc_ufirst,
  input  logic        wc_ulast,
  input  logic        wc_stage2,

  output logic        bin_valid,
  output logic [17:0] bin_i,
  output logic [17:0] bin_q,
  output logic [5:0]  bin_index,
  output logic        bin_first,
  output logic        bin_last,
  output logic [7:0]  bin_finger,
  output logic [5:0]  bin_user,
  output logic        bin_ufirst,
  output logic        bin_ulast,
  output logic        bin_stage2,
  output logic        fht_busy
);

  localparam int STAGES = 6;
  localparam int TAG_WIDTH = 17;

  // unit clock
  logic gate_q;
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_q <= 1'b0;
    end else begin
      gate_q <= gate_fht;
    end
  end

  assign unit_enable = gate_q | wc_valid | fht_busy;

  pic_icg u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // butterfly stages, index bit 5 first, so bins leave in natural order
  // a stage idling at a block boundary with differences queued pushes bubbles
  // to drain them and pops them in the next block, which keeps the idle cycles
  // between fingers at the finger boundary on the output too
  logic [STAGES:0]       stage_valid;
  logic [STAGES:0][17:0] stage_i;
  logic [STAGES:0][17:0] stage_q;

  assign stage_valid[0] = wc_valid;
  assign stage_i[0] = {{6{wc_i[11]}}, wc_i};
  assign stage_q[0] = {{6{wc_q[11]}}, wc_q};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int SPAN = 32 >> s;
    localparam int WIDTH = 13 + s;
    localparam int COUNT_WIDTH = 6 - s;
    localparam int PENDING_WIDTH = $clog2(SPAN + 1);

    logic                          in_valid;
    logic signed [WIDTH-1:0]       in_i;
    logic signed [WIDTH-1:0]       in_q;
    logic [SPAN-1:0][WIDTH-1:0]    delay_i;
    logic [SPAN-1:0][WIDTH-1:0]    delay_q;
    logic signed [WIDTH-1:0]       head_i;
    logic signed [WIDTH-1:0]       head_q;
    logic [COUNT_WIDTH-1:0]        count;
    logic [PENDING_WIDTH-1:0]      pending;
    logic                          second;
    logic                          drain;
    logic                          advance;
    logic                          produce;
    logic [WIDTH-1:0]              push_i;
    logic [WIDTH-1:0]              push_q;
    logic [WIDTH-1:0]              result_i;
    logic [WIDTH-1:0]              result_q;
    logic [WIDTH-1:0]              out_i;
    logic [WIDTH-1:0]              out_q;
    logic                          out_valid;
    logic                          delay_clk;
    logic                          out_clk;

    assign in_valid = stage_valid[s];
    assign in_i = WIDTH'(signed'(stage_i[s][WIDTH-2:0]));
    assign in_q = WIDTH'(signed'(stage_q[s][WIDTH-2:0]));
    assign head_i = delay_i[SPAN-1];
    assign head_q = delay_q[SPAN-1];

    assign second = count[COUNT_WIDTH-1];
    assign drain = ~in_valid & (count == '0) & (pending != '0);
    assign advance = in_valid | drain;
    assign produce = advance & (second | (pending != '0));

    assign push_i = second ? head_i - in_i : in_i;
    assign push_q = second ? head_q - in_q : in_q;
    assign result_i = second ? head_i + in_i : head_i;
    assign result_q = second ? head_q + in_q : head_q;

    pic_icg u_gate_delay (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gated_clk   (delay_clk)
    );

    pic_icg u_gate_out (
      .clk         (clk),
      .enable      (produce),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    // delay line
    always_ff @(posedge delay_clk) begin
      delay_i[0] <= push_i;
      delay_q[0] <= push_q;
      for (int k = 1; k < SPAN; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end

    // block position and queued differences
    always_ff @(posedge delay_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
        pending <= '0;
      end else begin
        if (in_valid) begin
          count <= count + 1'b1;
        end
        if (in_valid & (count == COUNT_WIDTH'(2 * SPAN - 1))) begin
          pending <= PENDING_WIDTH'(SPAN);
        end else if (produce & ~second) begin
          pending <= pending - 1'b1;
        end
      end
    end

    always_ff @(posedge out_clk) begin
      out_i <= result_i;
      out_q <= result_q;
    end

    always_ff @(posedge unit_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        out_valid <= 1'b0;
      end else begin
        out_valid <= produce;
      end
    end

    assign stage_valid[s+1] = out_valid;
    assign stage_i[s+1] = 18'(signed'(out_i));
    assign stage_q[s+1] = 18'(signed'(out_q));
  end

  assign bin_valid = stage_valid[STAGES];
  assign bin_i = stage_i[STAGES];
  assign bin_q = stage_q[STAGES];

  // bin numbering
  logic [5:0] bin_count;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bin_count <= '0;
    end else if (bin_valid) begin
      bin_count <= bin_count + 1'b1;
    end
  end

  assign bin_index = bin_count;
  assign bin_first = bin_count == 6'd0;
  assign bin_last = bin_count == 6'd63;

  // finger tags
  logic [3:0][TAG_WIDTH-1:0] tag_entry;
  logic [1:0]                tag_write;
  logic [1:0]                tag_read;
  logic [2:0]                tag_count;
  logic                      tag_push;
  logic                      tag_pop;
  logic                      tag_clk;
  logic [TAG_WIDTH-1:0]      tag_head;

  assign tag_push = wc_valid & wc_first;
  assign tag_pop = bin_valid & bin_last;

  pic_icg u_gate_tag (
    .clk         (clk),
    .enable      (tag_push),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_entry[tag_write] <= {wc_stage2, wc_ulast, wc_ufirst, wc_user, wc_finger};
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_write <= '0;
      tag_read <= '0;
      tag_count <= '0;
    end else begin
      if (tag_push) begin
        tag_write <= tag_write + 1'b1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 1'b1;
      end
      tag_count <= tag_count + {2'b00, tag_push} - {2'b00, tag_pop};
    end
  end

  assign tag_head = tag_entry[tag_read];
  assign bin_finger = tag_head[7:0];
  assign bin_user = tag_head[13:8];
  assign bin_ufirst = tag_head[14];
  assign bin_ulast = tag_head[15];
  assign bin_stage2 = tag_head[16];

  // the last tag leaves with the last bin, when every stage is empty
  assign fht_busy = tag_count != '0;

endmodule
