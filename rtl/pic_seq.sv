module pic_seq (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  core_block,
  input  logic [17:0]           ring_written_n,
  input  logic                  ring_fresh,
  input  logic [1:0]            pn_period,
  input  logic                  pn_known,
  input  logic                  pn_realign,
  input  logic                  cfg_en,
  input  logic                  cfg_stages,
  input  logic [11:0]           cfg_delay,
  output logic                  delay_hold,
  input  logic                  cfg_order_sel,
  input  logic                  commit_req,
  output logic                  commit_grant,
  input  logic                  commit_ack,
  input  logic                  ctx_wr_req,
  input  logic [7:0]            ctx_wr_addr,
  input  logic [63:0]           ctx_wr_data,
  input  logic                  ctx_rd_req,
  input  logic [7:0]            ctx_rd_addr,
  output logic                  ctx_rd_gnt,
  output logic                  ctx_rd_valid,
  output logic [63:0]           ctx_rd_data,
  output logic                  ev_overrun,
  output logic                  ev_range,
  output logic [8:0]            seq_k,
  output logic [1:0]            seq_phase,
  output logic                  seq_pn_known,
  output logic                  evt,
  output logic [8:0]            evt_k,
  output logic                  evt_start,
  output logic                  evt_init,
  output logic [8:0]            win_k,
  output logic                  fd_valid,
  input  logic                  fd_ready,
  output logic [7:0]            fd_finger,
  output logic [5:0]            fd_user,
  output logic                  fd_ant,
  output logic [11:0]           fd_start,
  output logic [41:0]           fd_mask,
  output logic                  fd_first,
  output logic                  fd_last,
  output logic                  fd_stage2,
  output logic [1:0]            sw_valid,
  input  logic [1:0]            sw_ready,
  output logic [1:0]            sw_last,
  output logic [1:0][3:0]       sw_fvalid,
  output logic [1:0][3:0][7:0]  sw_finger,
  output logic [1:0][3:0][11:0] sw_start,
  output logic [1:0][3:0][41:0] sw_mask,
  input  logic                  r_done,
  input  logic                  lane_busy,
  input  logic                  fht_busy,
  input  logic                  det_busy,
  input  logic                  det_user_done,
  output logic                  gate_lane,
  output logic                  gate_fht,
  output logic                  gate_detect,
  output logic                  gate_cancel,
  output logic                  win_running,
  output logic                  win_cut,
  output logic                  win_discard
);

  typedef enum logic [2:0] {
    IDLE,
    S1,
    S1_DRAIN,
    REGEN,
    S2,
    S2_DRAIN,
    SLOT
  } phase_t;

  typedef enum logic [1:0] {
    ORDER,
    SLOTS,
    HOLD,
    FINISHED
  } build_t;

  phase_t phase;
  phase_t phase_next;

  // window events
  logic        numbering;
  logic [8:0]  next_k;
  logic [17:0] target;
  logic        behind;
  logic        restart;
  logic        fire;
  logic        start;
  logic        running;
  logic        first_wait;

  assign target = {next_k, 9'd0} + {6'd0, cfg_delay} + 18'd1024;
  assign behind = (18'(ring_written_n - target) >= 18'h20000);
  assign restart = (pn_known && !numbering) || pn_realign;
  assign running = (phase != IDLE) && (phase != SLOT);

  // a realignment overtakes the running window, which then sends no record
  // and writes no ring word until its last drain ends
  logic discard;

  assign win_running = running;
  assign win_cut = running && pn_realign;
  assign win_discard = win_cut || (running && discard);

  // an event that lands in a commit slot, or in the cycle that opens one,
  // waits for the slot to close. after a realignment the written mark is
  // compared only once it holds a word of the new numbering.
  assign fire = numbering && ring_fresh && !behind && !restart && (phase != SLOT)
              && !((phase == IDLE) && commit_req);

  // window k0 was chosen from D[11:9] at the restart, so until its event a
  // slot lowers D no further than that multiple of 512, and k0 reads no
  // sample from before the roll
  assign delay_hold = restart || first_wait;
  assign start = fire && cfg_en && !running;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      numbering <= 1'b0;
      next_k <= '0;
      evt <= 1'b0;
      evt_k <= '0;
      evt_start <= 1'b0;
      evt_init <= 1'b0;
      ev_overrun <= 1'b0;
      win_k <= '0;
      discard <= 1'b0;
      first_wait <= 1'b0;
    end else begin
      discard <= win_discard;
      if (restart) begin
        first_wait <= 1'b1;
      end else if (fire) begin
        first_wait <= 1'b0;
      end
      evt <= fire;
      evt_start <= start;
      evt_init <= restart;
      ev_overrun <= fire && cfg_en && running;
      if (restart) begin
        numbering <= 1'b1;
        next_k <= {pn_period, 7'd0} - {6'd0, cfg_delay[11:9]};
        evt_k <= {pn_period, 7'd0} - {6'd0, cfg_delay[11:9]};
      end else if (fire) begin
        next_k <= next_k + 9'd1;
        evt_k <= next_k;
      end
      if (start) begin
        win_k <= next_k;
      end
    end
  end

  assign seq_k = win_k;
  assign seq_pn_known = numbering;

  // phases
  logic       fetch_done;
  logic       drained;
  logic [2:0] drain_count;
  logic       units_busy;

  assign units_busy = lane_busy || fht_busy || det_busy;
  assign drained = (drain_count == 3'd7) && !units_busy;

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE: begin
        if (start) begin
          phase_next = S1;
        end else if (commit_req) begin
          phase_next = SLOT;
        end
      end
      S1: begin
        if (fetch_done) begin
          phase_next = S1_DRAIN;
        end
      end
      S1_DRAIN: begin
        if (drained) begin
          if (cfg_stages) begin
            phase_next = REGEN;
          end else begin
            phase_next = SLOT;
          end
        end
      end
      REGEN: begin
        if (r_done) begin
          phase_next = S2;
        end
      end
      S2: begin
        if (fetch_done) begin
          phase_next = S2_DRAIN;
        end
      end
      S2_DRAIN: begin
        if (drained) begin
          phase_next = SLOT;
        end
      end
      SLOT: begin
        if (commit_ack) begin
          phase_next = IDLE;
        end
      end
      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  // the drain waits a few cycles so that the last descriptor shows as busy
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= IDLE;
      drain_count <= '0;
      gate_lane <= 1'b0;
      gate_fht <= 1'b0;
      gate_detect <= 1'b0;
      gate_cancel <= 1'b0;
    end else begin
      phase <= phase_next;
      if (phase_next != phase) begin
        drain_count <= '0;
      end else if (drain_count != 3'd7) begin
        drain_count <= drain_count + 3'd1;
      end
      gate_lane <= (phase_next == S1) || (phase_next == S1_DRAIN) || (phase_next == S2) || (phase_next == S2_DRAIN);
      gate_fht <= (phase_next == S1) || (phase_next == S1_DRAIN) || (phase_next == S2) || (phase_next == S2_DRAIN);
      gate_detect <= (phase_next == S1) || (phase_next == S1_DRAIN) || (phase_next == S2) || (phase_next == S2_DRAIN);
      gate_cancel <= (phase_next == REGEN);
    end
  end

  assign commit_grant = (phase == SLOT);

  always_comb begin
    case (phase)
      S1, S1_DRAIN: seq_phase = 2'd1;
      REGEN: seq_phase = 2'd2;
      S2, S2_DRAIN: seq_phase = 2'd3;
      default: seq_phase = 2'd0;
    endcase
  end

  // context port priority
  localparam logic [1:0] OWNER_FETCH = 2'd0;
  localparam logic [1:0] OWNER_SWEEP0 = 2'd1;
  localparam logic [1:0] OWNER_SWEEP1 = 2'd2;
  localparam logic [1:0] OWNER_BRIDGE = 2'd3;

  logic        fetch_req;
  logic [7:0]  fetch_addr;
  logic [1:0]  sweep_req;
  logic [1:0][7:0] sweep_addr;
  logic [1:0]  sweep_gnt;
  logic        sweep_turn;
  logic        port_read;
  logic [7:0]  port_addr;
  logic [1:0]  port_owner;
  logic        port_write;

  assign port_write = ctx_wr_req && (phase == SLOT);

  always_comb begin
    port_read = 1'b0;
    port_addr = ctx_wr_addr;
    port_owner = OWNER_BRIDGE;
    sweep_gnt = 2'b00;
    ctx_rd_gnt = 1'b0;
    if (port_write) begin
      port_addr = ctx_wr_addr;
    end else if (fetch_req) begin
      port_read = 1'b1;
      port_addr = fetch_addr;
      port_owner = OWNER_FETCH;
    end else if (sweep_req[0] && (!sweep_req[1] || !sweep_turn)) begin
      port_read = 1'b1;
      port_addr = sweep_addr[0];
      port_owner = OWNER_SWEEP0;
      sweep_gnt[0] = 1'b1;
    end else if (sweep_req[1]) begin
      port_read = 1'b1;
      port_addr = sweep_addr[1];
      port_owner = OWNER_SWEEP1;
      sweep_gnt[1] = 1'b1;
    end else if (ctx_rd_req) begin
      port_read = 1'b1;
      port_addr = ctx_rd_addr;
      ctx_rd_gnt = 1'b1;
    end
  end

  // pin flops have no asynchronous reset
  logic        pin_en;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [63:0] pin_wdata;
  logic [63:0] context_rdata;
  logic [63:0] capture;
  logic        clk_pin_addr;
  logic        clk_pin_wdata;
  logic        clk_capture;
  logic        read_pin;
  logic        read_access;

  pic_icg u_icg_pin_addr (
    .clk         (clk),
    .enable      (port_read || port_write),
    .test_enable (scan_en),
    .gated_clk   (clk_pin_addr)
  );

  pic_icg u_icg_pin_wdata (
    .clk         (clk),
    .enable      (port_write),
    .test_enable (scan_en),
    .gated_clk   (clk_pin_wdata)
  );

  always_ff @(posedge clk) begin
    pin_en <= (port_read || port_write) && !core_block;
    pin_we <= port_write && !core_block;
    read_pin <= port_read && !core_block;
    read_access <= read_pin;
  end

  always_ff @(posedge clk_pin_addr) begin
    pin_addr <= port_addr;
  end

  always_ff @(posedge clk_pin_wdata) begin
    pin_wdata <= ctx_wr_data;
  end

  pic_sram_256x64 u_context (
    .clk   (clk),
    .en    (pin_en),
    .we    (pin_we),
    .addr  (pin_addr),
    .wdata (pin_wdata),
    .rdata (context_rdata)
  );

  pic_icg u_icg_capture (
    .clk         (clk),
    .enable      (read_access),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    capture <= context_rdata;
  end

  // read return
  logic [2:0] read_stage;
  logic [1:0] owner_pin;
  logic [1:0] owner_access;
  logic [1:0] owner_data;
  logic       fetch_back;
  logic [1:0] sweep_back;
  logic [1:0] slot_back;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_stage <= '0;
      owner_pin <= '0;
      owner_access <= '0;
      owner_data <= '0;
      sweep_turn <= 1'b0;
    end else begin
      read_stage <= {read_stage[1:0], port_read};
      owner_pin <= port_owner;
      owner_access <= owner_pin;
      owner_data <= owner_access;
      if (|sweep_gnt) begin
        sweep_turn <= sweep_gnt[0];
      end
    end
  end

  assign ctx_rd_valid = read_stage[2] && (owner_data == OWNER_BRIDGE);
  assign ctx_rd_data = capture;
  assign fetch_back = read_stage[2] && (owner_data == OWNER_FETCH);
  assign sweep_back[0] = read_stage[2] && (owner_data == OWNER_SWEEP0);
  assign sweep_back[1] = read_stage[2] && (owner_data == OWNER_SWEEP1);

  // entry fields
  logic [41:0] entry_mask;
  logic [11:0] entry_delay;
  logic        entry_ant;
  logic        entry_en;
  logic [11:0] entry_offset;
  logic        entry_active;
  logic [11:0] entry_start;

  assign entry_mask = capture[41:0];
  assign entry_delay = capture[53:42];
  assign entry_ant = capture[54];
  assign entry_en = capture[55];
  assign entry_offset = entry_delay - cfg_delay;
  assign entry_active = entry_en && (entry_offset < 12'd512);
  assign entry_start = {win_k[2:0], 9'd0} + entry_delay;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ev_range <= 1'b0;
    end else begin
      ev_range <= (fetch_back || (|slot_back)) && entry_en && (entry_offset >= 12'd512);
    end
  end

  // finger fetch for S1 and S2
  // an active finger waits in the pending register until the next active
  // finger of its user, or the user's end, is found, so that fd_last is
  // known when the descriptor is offered. a finger found while looking
  // ahead is read again when its turn comes.
  logic        fetching;
  logic [7:0]  index;
  logic        peek;
  logic        in_flight;
  logic        seen;
  logic        pend_valid;
  logic        pend_known;
  logic        pend_last;
  logic        pend_first;
  logic [7:0]  pend_finger;
  logic        pend_ant;
  logic [11:0] pend_start;
  logic [41:0] pend_mask;
  logic        pend_load;
  logic        pend_move;
  logic        clk_pend;
  logic        clk_fd;
  logic        entry_user_end;

  assign fetching = (phase == S1) || (phase == S2);
  assign fetch_req = fetching && !in_flight && (peek || (!pend_valid && (index != 8'd160)));
  assign fetch_addr = index;
  assign fetch_done = (index == 8'd160) && !peek && !in_flight && !pend_valid && !fd_valid;
  assign entry_user_end = (index[1:0] == 2'd3);
  assign pend_load = fetch_back && !peek && entry_active;
  assign pend_move = pend_valid && pend_known && (!fd_valid || fd_ready);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      index <= '0;
      peek <= 1'b0;
      in_flight <= 1'b0;
      seen <= 1'b0;
      pend_valid <= 1'b0;
      pend_known <= 1'b0;
      pend_last <= 1'b0;
      fd_valid <= 1'b0;
    end else begin
      if (!fetching) begin
        index <= '0;
        peek <= 1'b0;
        seen <= 1'b0;
      end else if (fetch_back) begin
        if (!peek) begin
          if (entry_active) begin
            peek <= !entry_user_end;
            seen <= !entry_user_end;
          end else if (entry_user_end) begin
            seen <= 1'b0;
          end
          index <= index + 8'd1;
        end else if (entry_active) begin
          peek <= 1'b0;
        end else begin
          peek <= !entry_user_end;
          index <= index + 8'd1;
          if (entry_user_end) begin
            seen <= 1'b0;
          end
        end
      end

      if (fetch_req) begin
        in_flight <= 1'b1;
      end else if (fetch_back) begin
        in_flight <= 1'b0;
      end

      if (pend_load) begin
        pend_valid <= 1'b1;
        pend_known <= entry_user_end;
        pend_last <= entry_user_end;
      end else if (pend_move) begin
        pend_valid <= 1'b0;
        pend_known <= 1'b0;
      end else if (fetch_back && peek && pend_valid) begin
        if (entry_active) begin
          pend_known <= 1'b1;
          pend_last <= 1'b0;
        end else if (entry_user_end) begin
          pend_known <= 1'b1;
          pend_last <= 1'b1;
        end
      end

      if (pend_move) begin
        fd_valid <= 1'b1;
      end else if (fd_ready) begin
        fd_valid <= 1'b0;
      end
    end
  end

  // the next fetch starts only once the pending register is free, and a
  // read takes longer than a move, so a load and a move never meet
  pic_icg u_icg_pend (
    .clk         (clk),
    .enable      (pend_load),
    .test_enable (scan_en),
    .gated_clk   (clk_pend)
  );

  always_ff @(posedge clk_pend) begin
    pend_first <= !seen;
    pend_finger <= index;
    pend_ant <= entry_ant;
    pend_start <= entry_start;
    pend_mask <= entry_mask;
  end

  pic_icg u_icg_fd (
    .clk         (clk),
    .enable      (pend_move),
    .test_enable (scan_en),
    .gated_clk   (clk_fd)
  );

  always_ff @(posedge clk_fd) begin
    fd_finger <= pend_finger;
    fd_user <= pend_finger[7:2];
    fd_ant <= pend_ant;
    fd_start <= pend_start;
    fd_mask <= pend_mask;
    fd_first <= pend_first;
    fd_last <= pend_last;
    fd_stage2 <= (phase == S2);
  end

  // sweep builders, one per antenna
  logic [1:0] building;

  assign building[0] = (phase == REGEN);
  assign building[1] = (phase == REGEN);

  for (genvar a = 0; a < 2; a++) begin : g_sweep
    build_t      state;
    logic [4:0]  sweep;
    logic [1:0]  slot;
    logic [31:0] order;
    logic        ended;
    logic        waiting;
    logic [7:0]  slot_finger;
    logic        slot_end;
    logic        order_load;
    logic        clk_order;

    assign slot_finger = order[8 * slot +: 8];
    assign slot_end = ended || (slot_finger >= 8'd160);
    assign sweep_req[a] = building[a] && !waiting
                        && ((state == ORDER) || ((state == SLOTS) && !slot_end));
    assign sweep_addr[a] = (state == ORDER)
                         ? 8'd160 + (cfg_order_sel ? 8'd20 : 8'd0) + (a == 1 ? 8'd10 : 8'd0) + {4'd0, sweep[4:1]}
                         : slot_finger;
    assign order_load = sweep_back[a] && (state == ORDER);
    assign slot_back[a] = sweep_back[a] && (state == SLOTS);

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state <= ORDER;
        sweep <= '0;
        slot <= '0;
        ended <= 1'b0;
        waiting <= 1'b0;
        sw_valid[a] <= 1'b0;
        sw_last[a] <= 1'b0;
      end else if (!building[a]) begin
        state <= ORDER;
        sweep <= '0;
        slot <= '0;
        ended <= 1'b0;
        waiting <= 1'b0;
        sw_valid[a] <= 1'b0;
      end else begin
        if (sweep_gnt[a]) begin
          waiting <= 1'b1;
        end else if (sweep_back[a]) begin
          waiting <= 1'b0;
        end
        case (state)
          ORDER: begin
            if (sweep_back[a]) begin
              state <= SLOTS;
              slot <= '0;
            end
          end
          SLOTS: begin
            if (slot_end || sweep_back[a]) begin
              if (slot_end) begin
                ended <= 1'b1;
              end
              slot <= slot + 2'd1;
              if (slot == 2'd3) begin
                state <= HOLD;
                sw_valid[a] <= 1'b1;
                sw_last[a] <= slot_end || (sweep == 5'd19);
              end
            end
          end
          HOLD: begin
            if (sw_ready[a]) begin
              sw_valid[a] <= 1'b0;
              sweep <= sweep + 5'd1;
              if (sw_last[a]) begin
                state <= FINISHED;
              end else begin
                state <= ORDER;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end

    pic_icg u_icg_order (
      .clk         (clk),
      .enable      (order_load),
      .test_enable (scan_en),
      .gated_clk   (clk_order)
    );

    always_ff @(posedge clk_order) begin
      order <= sweep[0] ? capture[63:32] : capture[31:0];
    end

    for (genvar s = 0; s < 4; s++) begin : g_slot
      logic clk_slot;
      logic fill;

      assign fill = (state == SLOTS) && (slot == 2'(s)) && (slot_end || sweep_back[a]);

      pic_icg u_icg_slot (
        .clk         (clk),
        .enable      (fill),
        .test_enable (scan_en),
        .gated_clk   (clk_slot)
      );

      logic        member;
      logic [7:0]  finger;
      logic [11:0] start_sample;
      logic [41:0] mask;

      always_ff @(posedge clk_slot or negedge core_rst_n) begin
        if (!core_rst_n) begin
          member <= 1'b0;
        end else begin
          member <= !slot_end && entry_active && (entry_ant == 1'(a));
        end
      end

      always_ff @(posedge clk_slot) begin
        finger <= slot_finger;
        start_sample <= entry_start;
        mask <= entry_mask;
      end

      assign sw_fvalid[a][s] = member;
      assign sw_finger[a][s] = finger;
      assign sw_start[a][s] = start_sample;
      assign sw_mask[a][s] = mask;
    end
  end

endmodule
