module queue_miter (
  input logic        core_rst_n,
  input logic        scan_en,
  input logic        core_block,
  input logic        rec_valid,
  input logic [63:0] rec_data,
  input logic        win_running,
  input logic        win_cut,
  input logic        win_discard,
  input logic        soft_ready
);

  // the clock toggles on every step, so that the gates' latches see both phases
  logic clk;
  logic started = 1'b0;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic        old_valid;
  logic [63:0] old_data;
  logic        old_dropped;
  logic        new_valid;
  logic [63:0] new_data;
  logic        new_dropped;

  pic_out_1_3 old_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .core_block  (core_block),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .win_running (win_running),
    .win_cut     (win_cut),
    .win_discard (win_discard),
    .soft_valid  (old_valid),
    .soft_data   (old_data),
    .soft_ready  (soft_ready),
    .ev_dropped  (old_dropped)
  );

  pic_out new_queue (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .core_block  (core_block),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .win_running (win_running),
    .win_cut     (win_cut),
    .win_discard (win_discard),
    .soft_valid  (new_valid),
    .soft_data   (new_data),
    .soft_ready  (soft_ready),
    .ev_dropped  (new_dropped)
  );

  // both start in a core reset, with the same contents in the slots, which have no reset
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
      for (int i = 0; i < 7; i++) begin
        assume (old_queue.slot[i] == new_queue.slot[i]);
      end
    end
  end

  // With scan_en high every gate is open, and the output register then takes a
  // record that differs from release 1.3's where the queue is not loading. The
  // netlist's scan flops shift in that mode and never take it, so the proof
  // holds scan_en low as the sign-off comparison does.
  always_comb begin
    assume (!scan_en);
  end

  // ports, registers and clock-gate enables, on every step
  always_comb begin
    assert (old_valid == new_valid);
    assert (old_data == new_data);
    assert (old_dropped == new_dropped);
    assert (old_queue.head == new_queue.head);
    assert (old_queue.tail == new_queue.tail);
    assert (old_queue.count == new_queue.count);
    assert (old_queue.older == new_queue.older);

    // the pointers stay within the seven slots, which the induction needs
    assert (old_queue.head < 3'd7);
    assert (old_queue.tail < 3'd7);

    for (int i = 0; i < 7; i++) begin
      assert (old_queue.slot[i] == new_queue.slot[i]);
    end
    assert (old_queue.g_slot[0].u_slot_gate.enable == new_queue.g_slot[0].u_slot_gate.enable);
    assert (old_queue.g_slot[1].u_slot_gate.enable == new_queue.g_slot[1].u_slot_gate.enable);
    assert (old_queue.g_slot[2].u_slot_gate.enable == new_queue.g_slot[2].u_slot_gate.enable);
    assert (old_queue.g_slot[3].u_slot_gate.enable == new_queue.g_slot[3].u_slot_gate.enable);
    assert (old_queue.g_slot[4].u_slot_gate.enable == new_queue.g_slot[4].u_slot_gate.enable);
    assert (old_queue.g_slot[5].u_slot_gate.enable == new_queue.g_slot[5].u_slot_gate.enable);
    assert (old_queue.g_slot[6].u_slot_gate.enable == new_queue.g_slot[6].u_slot_gate.enable);
    assert (old_queue.u_output_gate.enable == new_queue.u_output_gate.enable);
  end

endmodule
