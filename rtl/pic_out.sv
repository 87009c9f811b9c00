module pic_out (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_block,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        soft_valid,
  output logic [63:0] soft_data,
  input  logic        soft_ready,
  output logic        ev_dropped
);

  // The output register is the eighth place of the result queue.
  localparam int SLOTS = 7;

  logic [2:0] head;
  logic [2:0] tail;
  logic [2:0] count;
  logic       full;
  logic       refill;
  logic       accept;
  logic       from_queue;
  logic       bypass;
  logic       push;
  logic       load;
  logic       valid_next;

  always_comb begin
    full = soft_valid & (count == 3'(SLOTS));
    refill = ~soft_valid | soft_ready;
    accept = rec_valid & ~full & ~core_block;
    from_queue = refill & (count != 3'd0) & ~core_block;
    bypass = refill & (count == 3'd0) & accept;
    push = accept & ~bypass;
    load = from_queue | bypass;
    valid_next = ~core_block & (load | (soft_valid & ~soft_ready));
  end

  // record slots
  logic [63:0] slot [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] record;

    pic_icg u_slot_gate (
      .clk         (clk),
      .enable      (push & (tail == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      record <= rec_data;
    end

    assign slot[i] = record;
  end

  // output register
  logic output_clk;

  pic_icg u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_data <= '0;
    end else if (from_queue) begin
      soft_data <= slot[head];
    end else begin
      soft_data <= rec_data;
    end
  end

  // queue control
  // soft_valid falls on the cycle after core_block rises, well before the
  // asynchronous core reset can reach this flop.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      count <= '0;
      ev_dropped <= 1'b0;
    end else begin
      soft_valid <= valid_next;
      ev_dropped <= rec_valid & full & ~core_block;
      if (push) begin
        tail <= (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (from_queue) begin
        head <= (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
      end
      if (push && !from_queue) begin
        count <= count + 3'd1;
      end else if (from_queue && !push) begin
        count <= count - 3'd1;
      end
    end
  end

endmodule
