module pic_cancel (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  core_block,
  input  logic                  gate_cancel,
  input  logic [14:0]           win_pn_i,
  input  logic [14:0]           win_pn_q,
  input  logic [41:0]           win_lc,
  input  logic                  win_last_period_window,
  input  logic [1:0]            sw_valid,
  output logic [1:0]            sw_ready,
  input  logic [1:0]            sw_last,
  input  logic [1:0][3:0]       sw_fvalid,
  input  logic [1:0][3:0][7:0]  sw_finger,
  input  logic [1:0][3:0][11:0] sw_start,
  input  logic [1:0][3:0][41:0] sw_mask,
  output logic                  r_done,
  output logic [1:0]            rmw_rd_req,
  output logic [1:0][9:0]       rmw_rd_word,
  input  logic [1:0]            rmw_rd_valid,
  input  logic [1:0][63:0]      rmw_rd_data,
  output logic [1:0]            rmw_wr_req,
  output logic [1:0][9:0]       rmw_wr_word,
  output logic [1:0][63:0]      rmw_wr_data,
  input  logic                  dec_wr_valid,
  input  logic [7:0]            dec_wr_addr,
  input  logic [31:0]           dec_wr_data,
  input  logic                  dec_rd_req,
  input  logic [7:0]            dec_rd_addr,
  output logic                  dec_rd_valid,
  output logic [31:0]           dec_rd_data
);

  localparam logic [41:0] LC_POLY = 42'h0A8E6F04EF;

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    SETTLE,
    RUN
  } sweep_t;

  function automatic logic pn_i_bit(input logic [14:0] state);
    return ^(state & 15'b100001011100010);
  endfunction

  function automatic logic pn_q_bit(input logic [14:0] state);
    return ^(state & 15'b100111100011100);
  endfunction

  // decision store port
  logic        dec_write;
  logic        dec_read;
  logic [7:0]  dec_addr;
  logic [1:0]  engine_dec_req;
  logic [1:0][7:0] engine_dec_addr;
  logic [1:0][1:0] engine_dec_slot;
  logic [1:0]  engine_dec_gnt;
  logic        engine_turn;
  logic        dec_lane;

  always_comb begin
    engine_dec_gnt = 2'b00;
    dec_read = 1'b0;
    dec_addr = dec_wr_addr;
    dec_lane = 1'b0;
    if (dec_wr_valid) begin
      dec_addr = dec_wr_addr;
    end else if (dec_rd_req) begin
      dec_read = 1'b1;
      dec_addr = dec_rd_addr;
      dec_lane = 1'b1;
    end else if (engine_dec_req[0] && (!engine_dec_req[1] || !engine_turn)) begin
      dec_read = 1'b1;
      dec_addr = engine_dec_addr[0];
      engine_dec_gnt[0] = 1'b1;
    end else if (engine_dec_req[1]) begin
      dec_read = 1'b1;
      dec_addr = engine_dec_addr[1];
      engine_dec_gnt[1] = 1'b1;
    end
  end

  assign dec_write = dec_wr_valid;

  logic        dec_pin_en;
  logic        dec_pin_we;
  logic [8:0]  dec_pin_addr;
  logic [31:0] dec_pin_wdata;
  logic [31:0] dec_sram_rdata;
  logic [31:0] dec_capture;
  logic        dec_read_pin;
  logic        dec_read_access;
  logic        clk_dec_addr;
  logic        clk_dec_wdata;
  logic        clk_dec_capture;

  pic_icg u_icg_dec_addr (
    .clk         (clk),
    .enable      (dec_read || dec_write),
    .test_enable (scan_en),
    .gated_clk   (clk_dec_addr)
  );

  pic_icg u_icg_dec_wdata (
    .clk         (clk),
    .enable      (dec_write),
    .test_enable (scan_en),
    .gated_clk   (clk_dec_wdata)
  );

  // pin flops have no asynchronous reset
  always_ff @(posedge clk) begin
    dec_pin_en <= (dec_read || dec_write) && !core_block;
    dec_pin_we <= dec_write && !core_block;
    dec_read_pin <= dec_read && !core_block;
    dec_read_access <= dec_read_pin;
  end

  always_ff @(posedge clk_dec_addr) begin
    dec_pin_addr <= {1'b0, dec_addr};
  end

  always_ff @(posedge clk_dec_wdata) begin
    dec_pin_wdata <= dec_wr_data;
  end

  pic_sram_512x32 u_decisions (
    .clk   (clk),
    .en    (dec_pin_en),
    .we    (dec_pin_we),
    .addr  (dec_pin_addr),
    .wdata (dec_pin_wdata),
    .rdata (dec_sram_rdata)
  );

  pic_icg u_icg_dec_capture (
    .clk         (clk),
    .enable      (dec_read_access),
    .test_enable (scan_en),
    .gated_clk   (clk_dec_capture)
  );

  always_ff @(posedge clk_dec_capture) begin
    dec_capture <= dec_sram_rdata;
  end

  // read return, three cycles after the request
  logic [2:0] dec_stage;
  logic [2:0] lane_stage;
  logic [2:0] engine_stage;
  logic [2:0][1:0] slot_stage;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_stage <= '0;
      lane_stage <= '0;
      engine_stage <= '0;
      slot_stage <= '0;
      engine_turn <= 1'b0;
    end else begin
      dec_stage <= {dec_stage[1:0], dec_read};
      lane_stage <= {lane_stage[1:0], dec_lane};
      engine_stage <= {engine_stage[1:0], engine_dec_gnt[1]};
      slot_stage <= {slot_stage[1:0], engine_dec_gnt[1] ? engine_dec_slot[1] : engine_dec_slot[0]};
      if (|engine_dec_gnt) begin
        engine_turn <= engine_dec_gnt[0];
      end
    end
  end

  assign dec_rd_valid = dec_stage[2] && lane_stage[2];
  assign dec_rd_data = dec_capture;

  // amplitude sum and difference, formed once as each decision arrives.
  // a transform output is at most 2^16 in magnitude, so every amplitude
  // lies in [-1024, 1024] and bit 12 of each stored field is never needed.
  logic signed [11:0] back_amp_i;
  logic signed [11:0] back_amp_q;
  logic signed [12:0] back_amp_sum;
  logic signed [12:0] back_amp_diff;

  assign back_amp_i = dec_capture[17:6];
  assign back_amp_q = dec_capture[30:19];
  assign back_amp_sum = 13'(back_amp_i) + 13'(back_amp_q);
  assign back_amp_diff = 13'(back_amp_i) - 13'(back_amp_q);

  // regeneration engines, one per antenna
  logic [1:0] engine_done;
  logic       regen;
  logic       done_sent;

  assign regen = gate_cancel;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      r_done <= 1'b0;
      done_sent <= 1'b0;
    end else begin
      r_done <= regen && (&engine_done) && !done_sent;
      if (!regen) begin
        done_sent <= 1'b0;
      end else if (&engine_done) begin
        done_sent <= 1'b1;
      end
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_engine
    sweep_t      state;
    logic        load;
    logic        last_loaded;
    logic [9:0]  first_word;
    logic [8:0]  read_count;
    logic [8:0]  read_end;
    logic [7:0]  start_position;
    logic        issue;
    logic        read_valid;
    logic [9:0]  read_word;
    logic [5:1]  stage_valid;
    logic [9:0]  write_word;
    logic        generator_busy;
    logic        pipe_busy;
    logic [3:0]  slot_valid;
    logic [3:0]  dec_asked;
    logic [3:0]  dec_got;
    logic [3:0]  dec_need;
    logic [1:0]  dec_pick;
    logic        dec_back;
    logic        settled;
    logic [9:0]  low_reg;
    logic        low_ready;

    // decisions of the next sweep are read once the current sweep has
    // issued its last word, and land in the respreaders after that word's
    // sum has used the old amplitudes
    assign dec_need = sw_fvalid[a] & ~dec_asked;
    assign dec_back = dec_stage[2] && !lane_stage[2] && (engine_stage[2] == 1'(a));

    always_comb begin
      dec_pick = 2'd0;
      for (int s = 3; s >= 0; s--) begin
        if (dec_need[s]) begin
          dec_pick = 2'(s);
        end
      end
    end

    assign engine_dec_req[a] = (state == FETCH) && (|dec_need);
    assign engine_dec_addr[a] = sw_finger[a][dec_pick];
    assign engine_dec_slot[a] = dec_pick;

    assign generator_busy = read_valid || stage_valid[1] || stage_valid[2];
    assign pipe_busy = generator_busy || (|stage_valid[5:3]);
    assign load = (state == FETCH) && low_ready && !(|dec_need) && !generator_busy;
    assign sw_ready[a] = load;
    assign settled = ((dec_got | ~slot_valid) == 4'hF) && !(|stage_valid[4:1]);
    assign read_end = 9'd128 - 9'(signed'(start_position));
    assign issue = (state == RUN) && (read_count <= read_end);

    // circular minimum of the valid start words, registered while the
    // decisions are fetched since the sweep's slots are stable then
    logic [3:0][9:0] start_word;
    logic [9:0]      low01;
    logic [9:0]      low23;
    logic            valid01;
    logic            valid23;
    logic [9:0]      low_word;
    logic [9:0]      gap01;
    logic [9:0]      gap23;
    logic [9:0]      gap_low;
    logic [3:0][7:0] position_init;
    logic [7:0]      position_low;

    // a respreader starts at minus its start word's lead over the first
    // word. active fingers lie within 128 words of each other, so the lead
    // fits 8 signed bits as a negative number.
    for (genvar s = 0; s < 4; s++) begin : g_start
      assign start_word[s] = sw_start[a][s][11:2];
      assign position_init[s] = 8'(low_reg - start_word[s]);
    end

    assign gap01 = start_word[1] - start_word[0];
    assign gap23 = start_word[3] - start_word[2];
    assign valid01 = sw_fvalid[a][0] || sw_fvalid[a][1];
    assign valid23 = sw_fvalid[a][2] || sw_fvalid[a][3];
    assign low01 = (!sw_fvalid[a][0] || (sw_fvalid[a][1] && (gap01 >= 10'h200))) ? start_word[1] : start_word[0];
    assign low23 = (!sw_fvalid[a][2] || (sw_fvalid[a][3] && (gap23 >= 10'h200))) ? start_word[3] : start_word[2];
    assign gap_low = low23 - low01;
    assign low_word = (!valid01 || (valid23 && (gap_low >= 10'h200))) ? low23 : low01;

    logic [3:0][7:0]        init_valid;
    logic signed [7:0]      position_low01;
    logic signed [7:0]      position_low23;

    for (genvar s = 0; s < 4; s++) begin : g_lead
      assign init_valid[s] = sw_fvalid[a][s] ? position_init[s] : 8'd0;
    end

    assign position_low01 = (signed'(init_valid[1]) < signed'(init_valid[0])) ? init_valid[1] : init_valid[0];
    assign position_low23 = (signed'(init_valid[3]) < signed'(init_valid[2])) ? init_valid[3] : init_valid[2];
    assign position_low = (position_low23 < position_low01) ? position_low23 : position_low01;

    // respreaders
    logic [3:0][15:0] sample_sign;
    logic [3:0][11:0] amp_i;
    logic [3:0][11:0] amp_q;
    logic [3:0][12:0] amp_sum;
    logic [3:0][12:0] amp_diff;
    logic             clk_load;
    logic             clk_step;
    logic             step;

    assign step = load || stage_valid[2];

    pic_icg u_icg_load (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (clk_load)
    );

    pic_icg u_icg_step (
      .clk         (clk),
      .enable      (step),
      .test_enable (scan_en),
      .gated_clk   (clk_step)
    );

    for (genvar s = 0; s < 4; s++) begin : g_respread
      logic        clk_amp;
      logic        amp_load;
      logic [1:0]  phase;
      logic [5:0]  symbol;
      logic [11:0] amp_i_reg;
      logic [11:0] amp_q_reg;
      logic [12:0] amp_sum_reg;
      logic [12:0] amp_diff_reg;
      logic        valid;
      logic [41:0] mask;
      logic [14:0] pn_i;
      logic [14:0] pn_q;
      logic signed [8:0] position;
      logic [1:0]  previous_i;
      logic [1:0]  previous_q;
      logic        current_valid;
      logic        previous_valid;
      logic        walsh;
      logic        lc0;
      logic        lc1;
      logic [41:0] mask1;
      logic [41:0] mask2;
      logic [14:0] pn_i1;
      logic [14:0] pn_q1;
      logic        chip_i0;
      logic        chip_i1;
      logic        chip_q0;
      logic        chip_q1;
      logic        force_zero;
      logic [3:0]  window_i;
      logic [3:0]  window_q;
      logic [3:0]  window_valid;
      logic [15:0] signs;

      // decision of this slot
      assign amp_load = dec_back && (slot_stage[2] == 2'(s));

      pic_icg u_icg_amp (
        .clk         (clk),
        .enable      (amp_load),
        .test_enable (scan_en),
        .gated_clk   (clk_amp)
      );

      always_ff @(posedge clk_amp) begin
        symbol <= dec_capture[5:0];
        amp_i_reg <= back_amp_i;
        amp_q_reg <= back_amp_q;
        amp_sum_reg <= back_amp_sum;
        amp_diff_reg <= back_amp_diff;
      end

      always_ff @(posedge clk_load or negedge core_rst_n) begin
        if (!core_rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= sw_fvalid[a][s];
        end
      end

      always_ff @(posedge clk_load) begin
        phase <= sw_start[a][s][1:0];
      end

      assign amp_i[s] = amp_i_reg;
      assign amp_q[s] = amp_q_reg;
      assign amp_sum[s] = amp_sum_reg;
      assign amp_diff[s] = amp_diff_reg;
      assign slot_valid[s] = valid;
      assign sample_sign[s] = signs;

      // chip pair 2p and 2p+1 at position p. positions in use lie in
      // [-128, 256], and 256 wraps to -256, outside the span either way.
      assign current_valid = (position >= 9'sd0) && (position <= 9'sd127);
      assign previous_valid = (position >= 9'sd1) && (position <= 9'sd128);
      assign walsh = ^(symbol & position[6:1]);
      assign force_zero = win_last_period_window && (position == 9'sd127);
      assign mask1 = {^(mask & LC_POLY), mask[41:1]};
      assign mask2 = {^(mask1 & LC_POLY), mask1[41:1]};
      assign lc0 = ^(mask & win_lc);
      assign lc1 = ^(mask1 & win_lc);
      assign pn_i1 = {pn_i[13:0], pn_i_bit(pn_i)};
      assign pn_q1 = {pn_q[13:0], pn_q_bit(pn_q)};
      assign chip_i0 = pn_i_bit(pn_i) ^ lc0 ^ walsh;
      assign chip_q0 = pn_q_bit(pn_q) ^ lc0 ^ walsh;
      assign chip_i1 = (pn_i_bit(pn_i1) && !force_zero) ^ lc1 ^ walsh;
      assign chip_q1 = (pn_q_bit(pn_q1) && !force_zero) ^ lc1 ^ walsh;

      assign window_i = {chip_i1, chip_i0, previous_i};
      assign window_q = {chip_q1, chip_q0, previous_q};
      assign window_valid = {current_valid, current_valid, previous_valid, previous_valid};

      // code generators hold outside the span on their own clock gate
      logic clk_chip;

      pic_icg u_icg_chip (
        .clk         (clk),
        .enable      (load || (stage_valid[2] && current_valid)),
        .test_enable (scan_en),
        .gated_clk   (clk_chip)
      );

      // the long-code mask is stepped instead of the state, so that every
      // respreader shares the window's state at chip 0
      always_ff @(posedge clk_chip) begin
        if (load) begin
          mask <= sw_mask[a][s];
          pn_i <= win_pn_i;
          pn_q <= win_pn_q;
        end else begin
          mask <= mask2;
          pn_i <= {pn_i1[13:0], pn_i_bit(pn_i1)};
          pn_q <= {pn_q1[13:0], pn_q_bit(pn_q1)};
        end
      end

      // chips and signs taken at a load are never used
      always_ff @(posedge clk_step) begin
        if (load) begin
          position <= 9'(signed'(position_init[s]));
        end else begin
          position <= position + 9'sd1;
        end
        previous_i <= {chip_i1, chip_i0};
        previous_q <= {chip_q1, chip_q0};
      end

      // sample j of a finger starting at phase ph of its word takes window
      // chip (j-ph+4)/2 for I and (j-ph+3)/2 for Q
      for (genvar j = 0; j < 4; j++) begin : g_sample
        logic [1:0] index_i;
        logic [1:0] index_q;

        assign index_i = 2'((3'(j + 4) - {1'b0, phase}) >> 1);
        assign index_q = 2'((3'(j + 3) - {1'b0, phase}) >> 1);

        always_ff @(posedge clk_step) begin
          signs[4 * j + 0] <= window_valid[index_i] && valid;
          signs[4 * j + 1] <= window_i[index_i];
          signs[4 * j + 2] <= window_valid[index_q] && valid;
          signs[4 * j + 3] <= window_q[index_q];
        end
      end
    end

    // sums, one per sample and component, rounded to sample units
    logic [7:0][11:0] total;
    logic [7:0][11:0] total_reg;
    logic [63:0]      result;
    logic [63:0]      write_data;
    logic             clk_total;
    logic             clk_result;

    for (genvar j = 0; j < 4; j++) begin : g_sum
      logic [3:0][12:0] term_i;
      logic [3:0][12:0] term_q;
      logic [3:0]       negate_i;
      logic [3:0]       negate_q;
      logic [14:0]      sum_i;
      logic [14:0]      sum_q;

      // a term is one of D, S (both chips present) or A_I, A_Q (first or
      // last sample of a span), swapped between I and Q and conditionally
      // inverted. the inversions are completed by the carry count below.
      for (genvar s = 0; s < 4; s++) begin : g_term
        logic        valid_i;
        logic        sign_i;
        logic        valid_q;
        logic        sign_q;
        logic        both;
        logic        single;
        logic        swap;
        logic [12:0] first;
        logic [12:0] second;

        assign valid_i = sample_sign[s][4 * j + 0];
        assign sign_i = sample_sign[s][4 * j + 1];
        assign valid_q = sample_sign[s][4 * j + 2];
        assign sign_q = sample_sign[s][4 * j + 3];
        assign both = valid_i && valid_q;
        assign single = valid_i ^ valid_q;
        assign swap = both ? (sign_i ^ sign_q) : valid_q;
        assign negate_i[s] = valid_i ? sign_i : !sign_q;
        assign negate_q[s] = valid_q ? sign_q : sign_i;
        assign first = ({13{both}} & amp_diff[s]) | ({13{single}} & 13'(signed'(amp_i[s])));
        assign second = ({13{both}} & amp_sum[s]) | ({13{single}} & 13'(signed'(amp_q[s])));
        assign term_i[s] = (swap ? second : first) ^ {13{negate_i[s]}};
        assign term_q[s] = (swap ? first : second) ^ {13{negate_q[s]}};
      end

      assign sum_i = 15'(signed'(term_i[0])) + 15'(signed'(term_i[1]))
                   + 15'(signed'(term_i[2])) + 15'(signed'(term_i[3]))
                   + 15'(negate_i[0]) + 15'(negate_i[1]) + 15'(negate_i[2]) + 15'(negate_i[3])
                   + 15'd4;
      assign sum_q = 15'(signed'(term_q[0])) + 15'(signed'(term_q[1]))
                   + 15'(signed'(term_q[2])) + 15'(signed'(term_q[3]))
                   + 15'(negate_q[0]) + 15'(negate_q[1]) + 15'(negate_q[2]) + 15'(negate_q[3])
                   + 15'd4;
      assign total[2 * j] = 12'(sum_i >> 3);
      assign total[2 * j + 1] = 12'(sum_q >> 3);
    end

    pic_icg u_icg_total (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (clk_total)
    );

    always_ff @(posedge clk_total) begin
      total_reg <= total;
    end

    // subtract from the ring word and saturate
    for (genvar j = 0; j < 4; j++) begin : g_write
      for (genvar c = 0; c < 2; c++) begin : g_component
        logic signed [7:0]  sample;
        logic signed [11:0] difference;
        logic               overflow;

        assign sample = rmw_rd_data[a][16 * j + 8 * c +: 8];
        assign difference = 12'(sample) - signed'(total_reg[2 * j + c]);
        assign overflow = (difference[11:7] != {5{difference[11]}});
        assign result[16 * j + 8 * c +: 8] = overflow ? {difference[11], {7{!difference[11]}}} : difference[7:0];
      end
    end

    pic_icg u_icg_result (
      .clk         (clk),
      .enable      (rmw_rd_valid[a]),
      .test_enable (scan_en),
      .gated_clk   (clk_result)
    );

    always_ff @(posedge clk_result) begin
      write_data <= result;
    end

    assign rmw_rd_req[a] = read_valid;
    assign rmw_rd_word[a] = read_word;
    assign rmw_wr_req[a] = stage_valid[5];
    assign rmw_wr_word[a] = write_word;
    assign rmw_wr_data[a] = write_data;

    // control state runs on the free clock, cleared outside R
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        state <= IDLE;
        last_loaded <= 1'b0;
        first_word <= '0;
        low_reg <= '0;
        low_ready <= 1'b0;
        read_count <= '0;
        start_position <= '0;
        read_valid <= 1'b0;
        read_word <= '0;
        stage_valid <= '0;
        write_word <= '0;
        dec_asked <= '0;
        dec_got <= '0;
        engine_done[a] <= 1'b0;
      end else if (!regen) begin
        state <= IDLE;
        last_loaded <= 1'b0;
        read_valid <= 1'b0;
        stage_valid <= '0;
        dec_asked <= '0;
        dec_got <= '0;
        engine_done[a] <= 1'b0;
      end else begin
        if (load) begin
          dec_asked <= '0;
        end else if (engine_dec_gnt[a]) begin
          dec_asked[dec_pick] <= 1'b1;
        end
        if (state == FETCH && engine_dec_gnt[a] && (dec_asked == 4'd0)) begin
          dec_got <= '0;
        end else if (dec_back) begin
          dec_got[slot_stage[2]] <= 1'b1;
        end

        low_reg <= low_word;
        low_ready <= (state == FETCH) && !load;

        case (state)
          IDLE: begin
            if (sw_valid[a] && !last_loaded) begin
              state <= FETCH;
            end
          end
          FETCH: begin
            if (load) begin
              last_loaded <= sw_last[a];
              first_word <= low_reg;
              read_count <= '0;
              start_position <= position_low;
              if (|sw_fvalid[a]) begin
                state <= SETTLE;
              end else begin
                state <= IDLE;
              end
            end
          end
          SETTLE: begin
            if (settled) begin
              state <= RUN;
            end
          end
          default: begin
            if (issue) begin
              read_count <= read_count + 9'd1;
              if (read_count == read_end) begin
                state <= IDLE;
              end
            end
          end
        endcase

        read_valid <= issue;
        read_word <= first_word + 10'(read_count);
        stage_valid <= {stage_valid[4:1], read_valid};
        // words of a sweep follow each other, and a gap always separates sweeps
        if (stage_valid[4]) begin
          write_word <= stage_valid[5] ? write_word + 10'd1 : first_word;
        end
        engine_done[a] <= last_loaded && (state == IDLE) && !pipe_busy;
      end
    end
  end

endmodule
