module pic_pnref (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        evt,
  input  logic [8:0]  evt_k,
  input  logic        evt_start,
  input  logic        evt_init,

  input  logic        pn_roll,
  input  logic [1:0]  pn_period,

  input  logic        lc_arm,
  input  logic [41:0] lc_value,
  output logic        lc_armed,
  output logic        ev_lc_applied,

  output logic [14:0] win_pn_i,
  output logic [14:0] win_pn_q,
  output logic [41:0] win_lc,
  output logic        win_last_period_window
);

  localparam logic [14:0] PN_START = 15'h4000;
  localparam logic [41:0] LC_POLY = 42'h0A8E6F04EF;

  // short pn of the next window
  // a new numbering walks from the period start to window k0
  logic [14:0] next_pn_i;
  logic [14:0] next_pn_q;
  logic [12:0] pn_walk;
  logic        pn_enable;
  logic        pn_clk;
  logic [14:0] step_pn_i;
  logic [14:0] step_pn_q;
  logic        period_end;

  always_comb begin
    step_pn_i = next_pn_i;
    step_pn_q = next_pn_q;
    for (int c = 0; c < 4; c++) begin
      step_pn_i = {step_pn_i[13:0], step_pn_i[14] ^ step_pn_i[9] ^ step_pn_i[7] ^ step_pn_i[6] ^ step_pn_i[5] ^ step_pn_i[1]};
      step_pn_q = {step_pn_q[13:0], step_pn_q[14] ^ step_pn_q[11] ^ step_pn_q[10] ^ step_pn_q[9] ^ step_pn_q[8] ^ step_pn_q[4] ^ step_pn_q[3] ^ step_pn_q[2]};
    end
  end

  assign period_end = evt_k[6:0] == 7'd127;
  assign pn_enable = evt_init | evt | (pn_walk != '0);

  pic_icg u_gate_pn (
    .clk         (clk),
    .enable      (pn_enable),
    .test_enable (scan_en),
    .gated_clk   (pn_clk)
  );

  always_ff @(posedge pn_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_pn_i <= PN_START;
      next_pn_q <= PN_START;
      pn_walk <= '0;
    end else if (evt_init) begin
      next_pn_i <= PN_START;
      next_pn_q <= PN_START;
      pn_walk <= {evt_k[6:0], 6'd0};
    end else if (evt & period_end) begin
      next_pn_i <= PN_START;
      next_pn_q <= PN_START;
      pn_walk <= '0;
    end else if (evt) begin
      pn_walk <= 13'd64;
    end else begin
      next_pn_i <= step_pn_i;
      next_pn_q <= step_pn_q;
      pn_walk <= pn_walk - 1'b1;
    end
  end

  // long-code arming
  // a roll in the same cycle as the arming write does not select the period
  logic [41:0] armed_value;
  logic        roll_seen;
  logic [1:0]  armed_period;
  logic        apply;
  logic        arm_clk;
  logic        control_enable;
  logic        control_clk;

  assign apply = evt & lc_armed & roll_seen & (evt_k == {armed_period, 7'd0});

  pic_icg u_gate_arm (
    .clk         (clk),
    .enable      (lc_arm),
    .test_enable (scan_en),
    .gated_clk   (arm_clk)
  );

  always_ff @(posedge arm_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      armed_value <= '0;
    end else begin
      armed_value <= lc_value;
    end
  end

  assign control_enable = evt | pn_roll | lc_arm | ev_lc_applied;

  pic_icg u_gate_control (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lc_armed <= 1'b0;
      roll_seen <= 1'b0;
      armed_period <= '0;
      ev_lc_applied <= 1'b0;
    end else begin
      ev_lc_applied <= apply;
      if (lc_arm) begin
        lc_armed <= 1'b1;
        roll_seen <= 1'b0;
      end else if (apply) begin
        lc_armed <= 1'b0;
        roll_seen <= 1'b0;
      end else if (pn_roll & lc_armed & ~roll_seen) begin
        roll_seen <= 1'b1;
        armed_period <= pn_period;
      end
    end
  end

  // long code of the next window
  logic [41:0] next_lc;
  logic [41:0] event_lc;
  logic [41:0] step_lc;
  logic [6:0]  lc_walk;
  logic        lc_enable;
  logic        lc_clk;

  assign event_lc = apply ? armed_value : next_lc;

  always_comb begin
    step_lc = next_lc;
    for (int c = 0; c < 4; c++) begin
      step_lc = {step_lc[40:0], 1'b0} ^ (step_lc[41] ? LC_POLY : 42'd0);
    end
  end

  assign lc_enable = evt | (lc_walk != '0);

  pic_icg u_gate_lc (
    .clk         (clk),
    .enable      (lc_enable),
    .test_enable (scan_en),
    .gated_clk   (lc_clk)
  );

  always_ff @(posedge lc_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_lc <= '0;
      lc_walk <= '0;
    end else if (evt) begin
      next_lc <= event_lc;
      lc_walk <= 7'd64;
    end else begin
      next_lc <= step_lc;
      lc_walk <= lc_walk - 1'b1;
    end
  end

  // state of the running window
  logic window_load;
  logic window_clk;

  assign window_load = evt & evt_start;

  pic_icg u_gate_window (
    .clk         (clk),
    .enable      (window_load),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_pn_i <= PN_START;
      win_pn_q <= PN_START;
      win_lc <= '0;
      win_last_period_window <= 1'b0;
    end else begin
      win_pn_i <= next_pn_i;
      win_pn_q <= next_pn_q;
      win_lc <= event_lc;
      win_last_period_window <= period_end;
    end
  end

endmodule
