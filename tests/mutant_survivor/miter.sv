module mutant_miter (
  input logic                  core_rst_n,
  input logic                  scan_en,
  input logic                  core_block,
  input logic                  gate_cancel,
  input logic [14:0]           win_pn_i,
  input logic [14:0]           win_pn_q,
  input logic [41:0]           win_lc,
  input logic                  win_last_period_window,
  input logic [1:0]            sw_valid,
  input logic [1:0]            sw_last,
  input logic [1:0][3:0]       sw_fvalid,
  input logic [1:0][3:0][7:0]  sw_finger,
  input logic [1:0][3:0][11:0] sw_start,
  input logic [1:0][3:0][41:0] sw_mask,
  input logic [1:0]            rmw_rd_valid,
  input logic [1:0][63:0]      rmw_rd_data,
  input logic                  dec_wr_valid,
  input logic [7:0]            dec_wr_addr,
  input logic [31:0]           dec_wr_data,
  input logic                  dec_rd_req,
  input logic [7:0]            dec_rd_addr,
  input logic [31:0]           read_data
);

  localparam logic [1:0] FETCH = 2'd1;
  localparam logic [1:0] SETTLE = 2'd2;

  // the clock toggles on every step, so that the gates' latches see both phases
  logic clk;
  logic first = 1'b1;

  formal_clock u_clock (
    .clk (clk)
  );

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  logic [1:0]       gold_sw_ready;
  logic             gold_r_done;
  logic [1:0]       gold_rmw_rd_req;
  logic [1:0][9:0]  gold_rmw_rd_word;
  logic [1:0]       gold_rmw_wr_req;
  logic [1:0][9:0]  gold_rmw_wr_word;
  logic [1:0][63:0] gold_rmw_wr_data;
  logic             gold_dec_rd_valid;
  logic [31:0]      gold_dec_rd_data;
  logic [1:0]       mutant_sw_ready;
  logic             mutant_r_done;
  logic [1:0]       mutant_rmw_rd_req;
  logic [1:0][9:0]  mutant_rmw_rd_word;
  logic [1:0]       mutant_rmw_wr_req;
  logic [1:0][9:0]  mutant_rmw_wr_word;
  logic [1:0][63:0] mutant_rmw_wr_data;
  logic             mutant_dec_rd_valid;
  logic [31:0]      mutant_dec_rd_data;

  pic_cancel gold (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_block             (core_block),
    .gate_cancel            (gate_cancel),
    .win_pn_i               (win_pn_i),
    .win_pn_q               (win_pn_q),
    .win_lc                 (win_lc),
    .win_last_period_window (win_last_period_window),
    .sw_valid               (sw_valid),
    .sw_ready               (gold_sw_ready),
    .sw_last                (sw_last),
    .sw_fvalid              (sw_fvalid),
    .sw_finger              (sw_finger),
    .sw_start               (sw_start),
    .sw_mask                (sw_mask),
    .r_done                 (gold_r_done),
    .rmw_rd_req             (gold_rmw_rd_req),
    .rmw_rd_word            (gold_rmw_rd_word),
    .rmw_rd_valid           (rmw_rd_valid),
    .rmw_rd_data            (rmw_rd_data),
    .rmw_wr_req             (gold_rmw_wr_req),
    .rmw_wr_word            (gold_rmw_wr_word),
    .rmw_wr_data            (gold_rmw_wr_data),
    .dec_wr_valid           (dec_wr_valid),
    .dec_wr_addr            (dec_wr_addr),
    .dec_wr_data            (dec_wr_data),
    .dec_rd_req             (dec_rd_req),
    .dec_rd_addr            (dec_rd_addr),
    .dec_rd_valid           (gold_dec_rd_valid),
    .dec_rd_data            (gold_dec_rd_data)
  );

  pic_cancel_mutant mutant (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_block             (core_block),
    .gate_cancel            (gate_cancel),
    .win_pn_i               (win_pn_i),
    .win_pn_q               (win_pn_q),
    .win_lc                 (win_lc),
    .win_last_period_window (win_last_period_window),
    .sw_valid               (sw_valid),
    .sw_ready               (mutant_sw_ready),
    .sw_last                (sw_last),
    .sw_fvalid              (sw_fvalid),
    .sw_finger              (sw_finger),
    .sw_start               (sw_start),
    .sw_mask                (sw_mask),
    .r_done                 (mutant_r_done),
    .rmw_rd_req             (mutant_rmw_rd_req),
    .rmw_rd_word            (mutant_rmw_rd_word),
    .rmw_rd_valid           (rmw_rd_valid),
    .rmw_rd_data            (rmw_rd_data),
    .rmw_wr_req             (mutant_rmw_wr_req),
    .rmw_wr_word            (mutant_rmw_wr_word),
    .rmw_wr_data            (mutant_rmw_wr_data),
    .dec_wr_valid           (dec_wr_valid),
    .dec_wr_addr            (dec_wr_addr),
    .dec_wr_data            (dec_wr_data),
    .dec_rd_req             (dec_rd_req),
    .dec_rd_addr            (dec_rd_addr),
    .dec_rd_valid           (mutant_dec_rd_valid),
    .dec_rd_data            (mutant_dec_rd_data)
  );

  // both copies are one power-up state, taken through a core reset
  logic control_equal;
  logic data_equal;

  always_comb begin
    if (first) begin
      assume (!core_rst_n);
      assume (control_equal);
    end
  end

  // control state and outputs
  logic [10:0]      port_control;
  logic [1:0][14:0] engine_control;

  assign port_control[0] = gold.dec_pin_en == mutant.dec_pin_en;
  assign port_control[1] = gold.dec_pin_we == mutant.dec_pin_we;
  assign port_control[2] = gold.dec_read_pin == mutant.dec_read_pin;
  assign port_control[3] = gold.dec_read_access == mutant.dec_read_access;
  assign port_control[4] = gold.dec_stage == mutant.dec_stage;
  assign port_control[5] = gold.lane_stage == mutant.lane_stage;
  assign port_control[6] = gold.engine_stage == mutant.engine_stage;
  assign port_control[7] = gold.slot_stage == mutant.slot_stage;
  assign port_control[8] = gold.engine_turn == mutant.engine_turn;
  assign port_control[9] = gold.done_sent == mutant.done_sent;
  assign port_control[10] = gold.r_done == mutant.r_done;

  for (genvar a = 0; a < 2; a++) begin : g_control
    assign engine_control[a][0] = gold.g_engine[a].state == mutant.g_engine[a].state;
    assign engine_control[a][1] = gold.g_engine[a].last_loaded == mutant.g_engine[a].last_loaded;
    assign engine_control[a][2] = gold.g_engine[a].first_word == mutant.g_engine[a].first_word;
    assign engine_control[a][3] = gold.g_engine[a].low_reg == mutant.g_engine[a].low_reg;
    assign engine_control[a][4] = gold.g_engine[a].low_ready == mutant.g_engine[a].low_ready;
    assign engine_control[a][5] = gold.g_engine[a].read_count == mutant.g_engine[a].read_count;
    assign engine_control[a][6] = gold.g_engine[a].start_position == mutant.g_engine[a].start_position;
    assign engine_control[a][7] = gold.g_engine[a].read_valid == mutant.g_engine[a].read_valid;
    assign engine_control[a][8] = gold.g_engine[a].read_word == mutant.g_engine[a].read_word;
    assign engine_control[a][9] = gold.g_engine[a].stage_valid == mutant.g_engine[a].stage_valid;
    assign engine_control[a][10] = gold.g_engine[a].write_word == mutant.g_engine[a].write_word;
    assign engine_control[a][11] = gold.g_engine[a].dec_asked == mutant.g_engine[a].dec_asked;
    assign engine_control[a][12] = gold.g_engine[a].dec_got == mutant.g_engine[a].dec_got;
    assign engine_control[a][13] = gold.engine_done[a] == mutant.engine_done[a];
    assign engine_control[a][14] = gold.g_engine[a].slot_valid == mutant.g_engine[a].slot_valid;
  end

  assign control_equal = (&port_control) && (&engine_control)
                      && (gold_sw_ready == mutant_sw_ready)
                      && (gold_r_done == mutant_r_done)
                      && (gold_rmw_rd_req == mutant_rmw_rd_req)
                      && (gold_rmw_rd_word == mutant_rmw_rd_word)
                      && (gold_rmw_wr_req == mutant_rmw_wr_req)
                      && (gold_rmw_wr_word == mutant_rmw_wr_word)
                      && (gold_dec_rd_valid == mutant_dec_rd_valid);

  // data state and outputs
  logic [3:0]            port_data;
  logic [1:0][1:0]       engine_data;
  logic [1:0][3:0][12:0] respread_data;

  assign port_data[0] = gold.dec_pin_addr == mutant.dec_pin_addr;
  assign port_data[1] = gold.dec_pin_wdata == mutant.dec_pin_wdata;
  assign port_data[2] = gold.dec_capture == mutant.dec_capture;
  assign port_data[3] = gold.u_decisions.rdata == mutant.u_decisions.rdata;

  for (genvar a = 0; a < 2; a++) begin : g_data
    assign engine_data[a][0] = gold.g_engine[a].total_reg == mutant.g_engine[a].total_reg;
    assign engine_data[a][1] = gold.g_engine[a].write_data == mutant.g_engine[a].write_data;

    for (genvar s = 0; s < 4; s++) begin : g_respread
      assign respread_data[a][s][0] = gold.g_engine[a].g_respread[s].symbol == mutant.g_engine[a].g_respread[s].symbol;
      assign respread_data[a][s][1] = gold.g_engine[a].g_respread[s].amp_i_reg == mutant.g_engine[a].g_respread[s].amp_i_reg;
      assign respread_data[a][s][2] = gold.g_engine[a].g_respread[s].amp_q_reg == mutant.g_engine[a].g_respread[s].amp_q_reg;
      assign respread_data[a][s][3] = gold.g_engine[a].g_respread[s].amp_sum_reg == mutant.g_engine[a].g_respread[s].amp_sum_reg;
      assign respread_data[a][s][4] = gold.g_engine[a].g_respread[s].amp_diff_reg == mutant.g_engine[a].g_respread[s].amp_diff_reg;
      assign respread_data[a][s][5] = gold.g_engine[a].g_respread[s].phase == mutant.g_engine[a].g_respread[s].phase;
      assign respread_data[a][s][6] = gold.g_engine[a].g_respread[s].mask == mutant.g_engine[a].g_respread[s].mask;
      assign respread_data[a][s][7] = gold.g_engine[a].g_respread[s].pn_i == mutant.g_engine[a].g_respread[s].pn_i;
      assign respread_data[a][s][8] = gold.g_engine[a].g_respread[s].pn_q == mutant.g_engine[a].g_respread[s].pn_q;
      assign respread_data[a][s][9] = gold.g_engine[a].g_respread[s].position == mutant.g_engine[a].g_respread[s].position;
      assign respread_data[a][s][10] = gold.g_engine[a].g_respread[s].previous_i == mutant.g_engine[a].g_respread[s].previous_i;
      assign respread_data[a][s][11] = gold.g_engine[a].g_respread[s].previous_q == mutant.g_engine[a].g_respread[s].previous_q;
      assign respread_data[a][s][12] = gold.g_engine[a].g_respread[s].signs == mutant.g_engine[a].g_respread[s].signs;
    end
  end

  assign data_equal = (&port_data) && (&engine_data) && (&respread_data)
                   && (gold_rmw_wr_data == mutant_rmw_wr_data)
                   && (gold_dec_rd_data == mutant_dec_rd_data);

`ifdef DATA_TASK
  // The control task's result is taken as given here. No control register reads a data
  // register, so that result does not rest on this one.
  always_comb begin
    assume (control_equal);
    if (first) begin
      assume (data_equal);
    end else begin
      assert (data_equal);
    end
  end
`else
  always_comb begin
    if (!first) begin
      assert (control_equal);
    end
  end

  // Why the stuck term changes nothing: SETTLE is entered by a load, which needs stages 1 and 2
  // empty, so stage 4 can be busy only in its first cycle, when the last issue was five cycles
  // back. That sweep's decisions are asked in FETCH, at least two cycles after the last issue,
  // dec_asked having been cleared by the load before, and the first grant clears dec_got. A
  // grant returns three cycles later, so no decision is back yet.
  for (genvar a = 0; a < 2; a++) begin : g_invariant
    always_comb begin
      if (gold.g_engine[a].state != FETCH) begin
        assert (gold.g_engine[a].dec_asked == 4'd0);
      end
      if (gold.g_engine[a].state == SETTLE) begin
        assert (!gold.g_engine[a].read_valid && (gold.g_engine[a].stage_valid[3:1] == 3'd0));
      end
      if ((gold.g_engine[a].state == SETTLE) && gold.g_engine[a].stage_valid[4]) begin
        assert ((gold.g_engine[a].dec_got == 4'd0) && (gold.g_engine[a].slot_valid != 4'd0));
      end
    end
  end
`endif

endmodule
