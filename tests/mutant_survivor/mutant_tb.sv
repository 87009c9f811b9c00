`timescale 1ns/1ps

module mutant_tb;

  localparam int BLOCK_CYCLES = 16;
  localparam int RESET_ODDS = 400000;
  localparam longint REPORT_LIMIT = 8;

  logic clk = 1'b0;

  always #4 clk = !clk;

  // inputs, shared by both copies
  logic                  core_rst_n = 1'b0;
  logic                  core_block = 1'b1;
  logic                  gate_cancel = 1'b0;
  logic [14:0]           win_pn_i = '0;
  logic [14:0]           win_pn_q = '0;
  logic [41:0]           win_lc = '0;
  logic                  win_last_period_window = 1'b0;
  logic [1:0]            sw_valid = '0;
  logic [1:0]            sw_last = '0;
  logic [1:0][3:0]       sw_fvalid = '0;
  logic [1:0][3:0][7:0]  sw_finger = '0;
  logic [1:0][3:0][11:0] sw_start = '0;
  logic [1:0][3:0][41:0] sw_mask = '0;
  logic [1:0][3:0]       read_pipe = '0;
  logic [1:0]            rmw_rd_valid;
  logic [1:0][63:0]      rmw_rd_data = '0;
  logic                  dec_wr_valid = 1'b0;
  logic [7:0]            dec_wr_addr = '0;
  logic [31:0]           dec_wr_data = '0;
  logic                  dec_rd_req = 1'b0;
  logic [7:0]            dec_rd_addr = '0;

  // ring reads return four cycles after the request, as in pic_ring
  assign rmw_rd_valid[0] = read_pipe[0][3];
  assign rmw_rd_valid[1] = read_pipe[1][3];

  // outputs of each copy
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
    .scan_en                (1'b0),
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
    .scan_en                (1'b0),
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

  // random numbers (xorshift64), the same sequence under any simulator
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    return int'(next_random() % longint'(range));
  endfunction

  function automatic logic [11:0] random_offset();
    int unsigned pick;
    pick = draw(8);
    if (pick == 0) begin
      return 12'd0;
    end else if (pick == 1) begin
      return 12'd511;
    end
    return 12'(draw(512));
  endfunction

  function automatic int unsigned sweep_gap();
    int unsigned pick;
    pick = draw(10);
    if (pick < 6) begin
      return 1 + draw(4);
    end else if (pick < 9) begin
      return draw(200);
    end
    return draw(600);
  endfunction

  function automatic int unsigned period_gap();
    return (draw(4) == 0) ? 1 + draw(2000) : 1 + draw(64);
  endfunction

  // contention on the decision port, in thousandths of the cycles
  int unsigned contention_levels[5] = '{0, 100, 300, 600, 900};
  int unsigned busy_permille = 300;

  // environment state
  typedef enum logic [1:0] {
    BUILD_WAIT,
    BUILD_HOLD,
    BUILD_DONE
  } build_t;

  build_t          build_state[2] = '{BUILD_DONE, BUILD_DONE};
  int unsigned     build_wait[2] = '{0, 0};
  int unsigned     sweeps_left[2] = '{0, 0};
  int unsigned     gap = 8;
  int unsigned     block_count = 0;
  int unsigned     reset_count = 4;
  longint unsigned cycle = 0;
  longint unsigned cycles = 200000;
  longint unsigned differing = 0;
  longint unsigned periods = 0;
  longint unsigned resets = 0;
  longint unsigned sweeps[2] = '{0, 0};
  longint unsigned settles[2] = '{0, 0};
  longint unsigned tight[2] = '{0, 0};
  int unsigned     seed = 1;
  logic            comparing = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    repeat (4) void'(next_random());
  end

  // sweep fields are undefined while sw_valid is low, so they change at random then
  task automatic random_sweep(input int a);
    logic [11:0] base;
    base = 12'(draw(4096));
    for (int s = 0; s < 4; s++) begin
      sw_fvalid[a][s] <= 1'(draw(2));
      sw_finger[a][s] <= 8'(draw(160));
      sw_start[a][s] <= base + random_offset();
      sw_mask[a][s] <= {10'(next_random()), 32'(next_random())};
    end
  endtask

  // outputs compared on every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (comparing && ({gold_sw_ready, gold_r_done, gold_rmw_rd_req, gold_rmw_rd_word, gold_rmw_wr_req,
                       gold_rmw_wr_word, gold_rmw_wr_data, gold_dec_rd_valid, gold_dec_rd_data}
                   !== {mutant_sw_ready, mutant_r_done, mutant_rmw_rd_req, mutant_rmw_rd_word, mutant_rmw_wr_req,
                        mutant_rmw_wr_word, mutant_rmw_wr_data, mutant_dec_rd_valid, mutant_dec_rd_data})) begin
      differing <= differing + 1;
      if (differing < REPORT_LIMIT) begin
        $display("cycle %0d: sw_ready %b %b, r_done %b %b, rmw_rd_req %b %b, rmw_rd_word %h %h, rmw_wr_req %b %b, rmw_wr_word %h %h, rmw_wr_data %s, dec_rd_valid %b %b, dec_rd_data %s",
                 cycle, gold_sw_ready, mutant_sw_ready, gold_r_done, mutant_r_done,
                 gold_rmw_rd_req, mutant_rmw_rd_req, gold_rmw_rd_word, mutant_rmw_rd_word,
                 gold_rmw_wr_req, mutant_rmw_wr_req, gold_rmw_wr_word, mutant_rmw_wr_word,
                 (gold_rmw_wr_data === mutant_rmw_wr_data) ? "same" : "differs",
                 gold_dec_rd_valid, mutant_dec_rd_valid,
                 (gold_dec_rd_data === mutant_dec_rd_data) ? "same" : "differs");
      end
    end

    if (gold_r_done) begin
      periods <= periods + 1;
    end
    for (int a = 0; a < 2; a++) begin
      if (gold_sw_ready[a]) begin
        sweeps[a] <= sweeps[a] + 1;
      end
    end

    // decision writes and lane reads at random in every phase
    begin
      int unsigned roll;
      roll = draw(1000);
      dec_wr_valid <= roll < busy_permille / 2;
      dec_rd_req <= (roll >= busy_permille / 2) && (roll < busy_permille);
      dec_wr_addr <= 8'(draw(256));
      dec_wr_data <= 32'(next_random());
      dec_rd_addr <= 8'(draw(256));
    end
    rmw_rd_data[0] <= next_random();
    rmw_rd_data[1] <= next_random();

    // core reset: the write blocks rise first and the clear follows, as in pic_top
    if (reset_count != 0) begin
      core_rst_n <= 1'b0;
      core_block <= 1'b1;
      reset_count <= reset_count - 1;
      if (reset_count == 1) begin
        core_rst_n <= 1'b1;
        core_block <= 1'b0;
        comparing <= 1'b1;
      end
    end else if (block_count != 0) begin
      block_count <= block_count - 1;
      if (block_count == 1) begin
        reset_count <= 1 + draw(20);
        resets <= resets + 1;
      end
    end else if (draw(RESET_ODDS) == 0) begin
      core_block <= 1'b1;
      block_count <= BLOCK_CYCLES;
    end

    // ring read return and the window's sweeps, both cleared by the core reset
    if (!core_rst_n) begin
      read_pipe <= '0;
      gate_cancel <= 1'b0;
      sw_valid <= '0;
      build_state[0] <= BUILD_DONE;
      build_state[1] <= BUILD_DONE;
      gap <= period_gap();
    end else begin
      read_pipe[0] <= {read_pipe[0][2:0], gold_rmw_rd_req[0]};
      read_pipe[1] <= {read_pipe[1][2:0], gold_rmw_rd_req[1]};
      if (!gate_cancel) begin
        if (gap == 0) begin
          gate_cancel <= 1'b1;
          win_pn_i <= 15'(next_random());
          win_pn_q <= 15'(next_random());
          win_lc <= 42'(next_random());
          win_last_period_window <= draw(4) == 0;
          busy_permille <= contention_levels[draw(5)];
          for (int a = 0; a < 2; a++) begin
            build_state[a] <= BUILD_WAIT;
            build_wait[a] <= 2 + draw(8);
            sweeps_left[a] <= 1 + draw(20);
          end
        end else begin
          gap <= gap - 1;
        end
      end else if (gold_r_done) begin
        // the sequencer leaves R on the edge that sees r_done
        gate_cancel <= 1'b0;
        sw_valid <= '0;
        build_state[0] <= BUILD_DONE;
        build_state[1] <= BUILD_DONE;
        gap <= period_gap();
      end else begin
        for (int a = 0; a < 2; a++) begin
          case (build_state[a])
            BUILD_WAIT: begin
              random_sweep(a);
              if (build_wait[a] == 0) begin
                sw_valid[a] <= 1'b1;
                sw_last[a] <= sweeps_left[a] == 1;
                build_state[a] <= BUILD_HOLD;
              end else begin
                build_wait[a] <= build_wait[a] - 1;
              end
            end
            BUILD_HOLD: begin
              if (gold_sw_ready[a]) begin
                sw_valid[a] <= 1'b0;
                sweeps_left[a] <= sweeps_left[a] - 1;
                if (sw_last[a]) begin
                  build_state[a] <= BUILD_DONE;
                end else begin
                  build_state[a] <= BUILD_WAIT;
                  build_wait[a] <= sweep_gap();
                end
              end
            end
            default: begin
            end
          endcase
        end
      end
    end

    if (cycle == cycles) begin
      $display("seed %0d: %0d cycles, %0d differing, %0d windows of R, %0d core resets", seed, cycles, differing,
               periods, resets);
      for (int a = 0; a < 2; a++) begin
        $display("  engine %0d: %0d sweeps, %0d settled, %0d of them with stage 5 busy", a, sweeps[a], settles[a],
                 tight[a]);
      end
      if (differing != 0) begin
        $fatal(1, "MUTANT DIFFERS in %0d of %0d cycles", differing, cycles);
      end else if (tight[0] == 0) begin
        $fatal(1, "MUTANT UNCHECKED: engine 0 never settled with stage 5 busy");
      end
      $display("MUTANT SAME");
      $finish;
    end
  end

  // How often SETTLE ends with the sweep's last word in stage 5, the one-cycle margin
  // that the survivor relies on.
  for (genvar a = 0; a < 2; a++) begin : g_watch
    always @(posedge clk) begin
      if ((gold.g_engine[a].state == 2'd2) && gold.g_engine[a].settled) begin
        settles[a] <= settles[a] + 1;
        if (gold.g_engine[a].stage_valid[5]) begin
          tight[a] <= tight[a] + 1;
        end
      end
    end
  end

endmodule
