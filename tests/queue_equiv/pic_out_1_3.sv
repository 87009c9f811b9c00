module pic_out_1_3 (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_block,
  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  input  logic        win_running,
  input  logic        win_cut,
  input  logic        win_discard,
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
  logic [2:0] head_next;
  logic [2:0] tail_next;
  logic [2:0] count_next;

  always_comb begin
    full = soft_valid & (count == 3'(SLOTS));
    refill = ~soft_valid | soft_ready;
    accept = rec_valid & ~full & ~core_block & ~win_discard;
    from_queue = refill & (count != 3'd0) & ~core_block;
    bypass = refill & (count == 3'd0) & accept;
    push = accept & ~bypass;
    load = from_queue | bypass;
    valid_next = ~core_block & (load | (soft_valid & ~soft_ready));
  end

  // records queued ahead of the running window
  logic [3:0] older;
  logic       older_sent;
  logic [3:0] older_left;
  logic [2:0] kept_slots;
  logic [3:0] cut_tail;

  assign older_sent = soft_valid & soft_ready & (older != 4'd0);
  assign older_left = older - {3'd0, older_sent};
  assign kept_slots = (older_left == 4'd0) ? 3'd0 : 3'(older_left - 4'd1);
  assign cut_tail = 4'(head_next) + 4'(kept_slots);

  // at a realignment the running window's records leave the queue, and the
  // older records keep their places at its head
  always_comb begin
    head_next = head;
    if (from_queue) begin
      head_next = (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
    end

    tail_next = tail;
    if (win_cut) begin
      tail_next = (cut_tail >= 4'(SLOTS)) ? 3'(cut_tail - 4'(SLOTS)) : cut_tail[2:0];
    end else if (push) begin
      tail_next = (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;
    end

    count_next = count;
    if (win_cut) begin
      count_next = kept_slots;
    end else if (push && !from_queue) begin
      count_next = count + 3'd1;
    end else if (from_queue && !push) begin
      count_next = count - 3'd1;
    end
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
      older <= '0;
      ev_dropped <= 1'b0;
    end else begin
      soft_valid <= valid_next & ~(win_cut & (older_left == 4'd0));
      ev_dropped <= rec_valid & full & ~core_block & ~win_discard;
      head <= head_next;
      tail <= tail_next;
      count <= count_next;
      if (win_running) begin
        older <= older_left;
      end else begin
        older <= 4'(count_next) + 4'(valid_next);
      end
    end
  end

endmodule
