module pic_out (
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
  logic [3:0] older;
  logic       full;
  logic       accept;

  always_comb begin
    full = soft_valid & (count == 3'(SLOTS));
    accept = rec_valid & ~full & ~core_block & ~win_discard;
  end

  typedef struct packed {
    logic               load;
    logic [SLOTS - 1:0] write;
    logic               valid;
    logic [2:0]         head;
    logic [2:0]         tail;
    logic [2:0]         count;
    logic [3:0]         older;
  } queue_next_t;

  // queue state after the edge for one value of soft_ready
  function automatic queue_next_t queue_next(input logic ready);
    queue_next_t next;
    logic        refill;
    logic        from_queue;
    logic        bypass;
    logic        push;
    logic        load;
    logic        valid_next;
    logic        older_sent;
    logic [3:0]  older_left;
    logic [2:0]  kept_slots;
    logic [3:0]  cut_tail;

    refill = ~soft_valid | ready;
    from_queue = refill & (count != 3'd0) & ~core_block;
    bypass = refill & (count == 3'd0) & accept;
    push = accept & ~bypass;
    load = from_queue | bypass;
    valid_next = ~core_block & (load | (soft_valid & ~ready));

    next.load = load;
    next.write = push ? SLOTS'(1) << tail : '0;

    // records queued ahead of the running window
    older_sent = soft_valid & ready & (older != 4'd0);
    older_left = older - {3'd0, older_sent};
    kept_slots = (older_left == 4'd0) ? 3'd0 : 3'(older_left - 4'd1);

    next.head = head;
    if (from_queue) begin
      next.head = (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
    end

    // at a realignment the running window's records leave the queue, and the
    // older records keep their places at its head
    cut_tail = 4'(next.head) + 4'(kept_slots);

    next.tail = tail;
    if (win_cut) begin
      next.tail = (cut_tail >= 4'(SLOTS)) ? 3'(cut_tail - 4'(SLOTS)) : cut_tail[2:0];
    end else if (push) begin
      next.tail = (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;
    end

    next.count = count;
    if (win_cut) begin
      next.count = kept_slots;
    end else if (push && !from_queue) begin
      next.count = count + 3'd1;
    end else if (from_queue && !push) begin
      next.count = count - 3'd1;
    end

    next.valid = valid_next & ~(win_cut & (older_left == 4'd0));

    if (win_running) begin
      next.older = older_left;
    end else begin
      next.older = 4'(next.count) + 4'(valid_next);
    end

    return next;
  endfunction

  // The next state is formed for both values of soft_ready, and the port only
  // selects between the two, because it arrives late in the cycle. The select
  // is a kit mux so that synthesis cannot fold the port back into the logic.
  queue_next_t [1:0] next_by_ready;
  queue_next_t       next;

  always_comb begin
    next_by_ready[0] = queue_next(1'b0);
    next_by_ready[1] = queue_next(1'b1);
  end

  pic_mux #(
    .WIDTH ($bits(queue_next_t))
  ) u_ready_select (
    .select (soft_ready),
    .low    (next_by_ready[0]),
    .high   (next_by_ready[1]),
    .out    (next)
  );

  // record slots
  logic [63:0] slot [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] record;

    pic_icg u_slot_gate (
      .clk         (clk),
      .enable      (next.write[i]),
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
    .enable      (next.load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The register loads only with next.load, and a load takes the queue's head
  // exactly when the queue holds a record, so the data select needs no port.
  always_ff @(posedge output_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      soft_data <= '0;
    end else if (count != 3'd0) begin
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
      soft_valid <= next.valid;
      ev_dropped <= rec_valid & full & ~core_block & ~win_discard;
      head <= next.head;
      tail <= next.tail;
      count <= next.count;
      older <= next.older;
    end
  end

endmodule
