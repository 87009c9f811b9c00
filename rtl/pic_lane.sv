module pic_lane (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         gate_lane,

  input  logic         fd_valid,
  output logic         fd_ready,
  input  logic [7:0]   fd_finger,
  input  logic [5:0]   fd_user,
  input  logic         fd_ant,
  input  logic [11:0]  fd_start,
  input  logic [41:0]  fd_mask,
  input  logic         fd_first,
  input  logic         fd_last,
  input  logic         fd_stage2,

  input  logic [14:0]  win_pn_i,
  input  logic [14:0]  win_pn_q,
  input  logic [41:0]  win_lc,
  input  logic         win_last_period_window,

  output logic         lane_rd_req,
  output logic         lane_rd_ant,
  output logic [9:0]   lane_rd_word,
  input  logic         lane_rd_gnt,
  input  logic         lane_rd_valid,
  input  logic [127:0] lane_rd_data,

  output logic         dec_rd_req,
  output logic [7:0]   dec_rd_addr,
  input  logic         dec_rd_valid,
  input  logic [31:0]  dec_rd_data,

  output logic         wc_valid,
  output logic [11:0]  wc_i,
  output logic [11:0]  wc_q,
  output logic         wc_first,
  output logic         wc_last,
  output logic [7:0]   wc_finger,
  output logic [5:0]   wc_user,
  output logic         wc_ufirst,
  output logic         wc_ulast,
  output logic         wc_stage2,
  output logic         lane_busy
);

  localparam logic [41:0] LC_POLY = 42'h0A8E6F04EF;

  // unit clock
  logic gate_q;
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_q <= 1'b0;
    end else begin
      gate_q <= gate_lane;
    end
  end

  assign unit_enable = gate_q | fd_valid | lane_busy;

  pic_icg u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // next finger, held until its first read returns
  logic        next_valid;
  logic        next_issued;
  logic        next_ready;
  logic        next_accept;
  logic        next_clk;
  logic        first_return;
  logic [7:0]  next_finger;
  logic [5:0]  next_user;
  logic        next_ant;
  logic [11:0] next_start;
  logic [41:0] next_mask;
  logic        next_first;
  logic        next_last;
  logic        next_stage2;

  assign fd_ready = ~next_valid;
  assign next_accept = fd_valid & ~next_valid;

  pic_icg u_gate_next (
    .clk         (clk),
    .enable      (next_accept),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_finger <= fd_finger;
    next_user <= fd_user;
    next_ant <= fd_ant;
    next_start <= fd_start;
    next_mask <= fd_mask;
    next_first <= fd_first;
    next_last <= fd_last;
    next_stage2 <= fd_stage2;
  end

  // decision fetch in stage 2
  logic        decision_wait;
  logic        decision_load;
  logic [31:0] decision;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_rd_req <= 1'b0;
      decision_wait <= 1'b0;
    end else begin
      dec_rd_req <= next_accept & fd_stage2;
      if (next_accept & fd_stage2) begin
        decision_wait <= 1'b1;
      end else if (dec_rd_valid) begin
        decision_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge next_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_rd_addr <= '0;
    end else begin
      dec_rd_addr <= fd_finger;
    end
  end

  // a stage-1 finger takes a zero decision, so every add-back step is zero
  logic decision_value_clk;

  assign decision_load = (next_accept & ~fd_stage2) | (decision_wait & dec_rd_valid);

  pic_icg u_gate_decision (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (scan_en),
    .gated_clk   (decision_value_clk)
  );

  always_ff @(posedge decision_value_clk) begin
    decision <= decision_wait ? dec_rd_data : 32'd0;
  end

  // add-back steps
  // a step is kept as e = (x + 3) >> 3 and the bit d = (x mod 8 == 4), so
  // that +x adds e + d and -x adds ~e + 1, both the round-half-up of x / 8.
  // e is clipped to 9 bits, since a larger step saturates the sample anyway.
  // entries are D, S, A_I and A_Q, the last two for the first sample, which
  // has no q part.
  logic [2:0]         prepare_count;
  logic               prepare_active;
  logic               prepare_clk;
  logic [3:0][9:0]    next_step;
  logic signed [12:0] amp_i;
  logic signed [12:0] amp_q;
  logic               use_i;
  logic               use_q;
  logic               subtract_q;
  logic signed [13:0] step_value;
  logic signed [10:0] step_shift;
  logic [8:0]         step_clip;

  assign amp_i = decision[18:6];
  assign amp_q = decision[31:19];
  assign prepare_active = prepare_count != 3'd0;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prepare_count <= '0;
    end else if (decision_load) begin
      prepare_count <= 3'd4;
    end else if (prepare_active) begin
      prepare_count <= prepare_count - 1'b1;
    end
  end

  always_comb begin
    case (prepare_count)
      3'd4: {use_i, use_q, subtract_q} = 3'b111;
      3'd3: {use_i, use_q, subtract_q} = 3'b110;
      3'd2: {use_i, use_q, subtract_q} = 3'b100;
      default: {use_i, use_q, subtract_q} = 3'b010;
    endcase
  end

  assign step_value = (use_i ? 14'(amp_i) : 14'sd0) + (use_q ? (14'(amp_q) ^ {14{subtract_q}}) : 14'sd0)
                    + 14'(subtract_q && use_q);
  assign step_shift = 11'((step_value + 14'sd3) >>> 3);

  always_comb begin
    if (step_shift > 11'sd255) begin
      step_clip = 9'h0ff;
    end else if (step_shift < -11'sd256) begin
      step_clip = 9'h100;
    end else begin
      step_clip = step_shift[8:0];
    end
  end

  pic_icg u_gate_prepare (
    .clk         (clk),
    .enable      (prepare_active),
    .test_enable (scan_en),
    .gated_clk   (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    next_step[3] <= {step_value[2:0] == 3'd4, step_clip};
    for (int k = 0; k < 3; k++) begin
      next_step[k] <= next_step[k+1];
    end
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      next_valid <= 1'b0;
      next_ready <= 1'b0;
    end else begin
      if (next_accept) begin
        next_valid <= 1'b1;
      end else if (first_return) begin
        next_valid <= 1'b0;
      end
      if (next_accept | first_return) begin
        next_ready <= 1'b0;
      end else if (prepare_count == 3'd1) begin
        next_ready <= 1'b1;
      end
    end
  end

  // read issue, 65 word pairs per finger
  // a user's first finger waits three idle cycles, which leaves the detector
  // four idle walsh chips between users
  logic       issue_start;
  logic       issue_done;
  logic [6:0] reads_left;
  logic [1:0] idle_count;
  logic       gap_ok;
  logic       issue_clk;

  assign issue_done = lane_rd_req & lane_rd_gnt & (reads_left == 7'd0);
  assign gap_ok = ~next_first | (~lane_rd_req & (idle_count >= 2'd2));
  assign issue_start = next_valid & ~next_issued & next_ready & gap_ok & (~lane_rd_req | issue_done);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_rd_req <= 1'b0;
      next_issued <= 1'b0;
      idle_count <= '0;
    end else begin
      if (issue_start) begin
        lane_rd_req <= 1'b1;
      end else if (issue_done) begin
        lane_rd_req <= 1'b0;
      end
      if (issue_start) begin
        next_issued <= 1'b1;
      end else if (next_accept) begin
        next_issued <= 1'b0;
      end
      if (lane_rd_req) begin
        idle_count <= '0;
      end else if (idle_count != 2'd3) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  pic_icg u_gate_issue (
    .clk         (clk),
    .enable      (issue_start | (lane_rd_req & lane_rd_gnt)),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_rd_word <= '0;
      lane_rd_ant <= 1'b0;
      reads_left <= '0;
    end else if (issue_start) begin
      lane_rd_word <= next_start[11:2];
      lane_rd_ant <= next_ant;
      reads_left <= 7'd64;
    end else begin
      lane_rd_word <= lane_rd_word + 10'd2;
      reads_left <= reads_left - 1'b1;
    end
  end

  // returned reads
  logic [6:0] return_index;
  logic       return_start;
  logic       group_return;

  assign first_return = lane_rd_valid & return_start;
  assign group_return = lane_rd_valid & ~return_start;

  // return_start repeats return_index == 0 as a flop for its wide fanout
  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      return_index <= '0;
      return_start <= 1'b1;
    end else if (lane_rd_valid) begin
      return_index <= (return_index == 7'd64) ? 7'd0 : return_index + 1'b1;
      return_start <= return_index == 7'd64;
    end
  end

  // active finger
  logic              active_clk;
  logic [7:0]        active_finger;
  logic [5:0]        active_user;
  logic [1:0]        active_offset;
  logic [41:0]       active_mask;
  logic              active_first;
  logic              active_last;
  logic              active_stage2;
  logic [5:0]        active_symbol;
  logic [3:0][9:0]   active_step;

  pic_icg u_gate_active (
    .clk         (clk),
    .enable      (first_return),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_finger <= next_finger;
    active_user <= next_user;
    active_offset <= next_start[1:0];
    active_mask <= next_mask;
    active_first <= next_first;
    active_last <= next_last;
    active_stage2 <= next_stage2;
    active_symbol <= decision[5:0];
    active_step <= next_step;
  end

  // code generators
  // each read forms the signs of its own chip group, used when the next read
  // returns
  logic [14:0]      code_pn_i;
  logic [14:0]      code_pn_q;
  logic [41:0]      code_lc;
  logic [14:0]      walk_pn_i;
  logic [14:0]      walk_pn_q;
  logic [41:0]      walk_lc;
  logic [41:0]      walk_mask;
  logic [3:0]       chip_pn_i;
  logic [3:0]       chip_pn_q;
  logic [3:0]       chip_lc;
  logic [3:0]       sign_i;
  logic [3:0]       sign_q;
  logic [5:0]       group;
  logic             group_last;
  logic             code_clk;

  always_comb begin
    walk_pn_i = return_start ? win_pn_i : code_pn_i;
    walk_pn_q = return_start ? win_pn_q : code_pn_q;
    walk_lc = return_start ? win_lc : code_lc;
    walk_mask = return_start ? next_mask : active_mask;
    for (int c = 0; c < 4; c++) begin
      chip_pn_i[c] = walk_pn_i[14] ^ walk_pn_i[9] ^ walk_pn_i[7] ^ walk_pn_i[6] ^ walk_pn_i[5] ^ walk_pn_i[1];
      chip_pn_q[c] = walk_pn_q[14] ^ walk_pn_q[11] ^ walk_pn_q[10] ^ walk_pn_q[9] ^ walk_pn_q[8] ^ walk_pn_q[4] ^ walk_pn_q[3] ^ walk_pn_q[2];
      chip_lc[c] = ^(walk_lc & walk_mask);
      walk_pn_i = {walk_pn_i[13:0], chip_pn_i[c]};
      walk_pn_q = {walk_pn_q[13:0], chip_pn_q[c]};
      walk_lc = {walk_lc[40:0], 1'b0} ^ (walk_lc[41] ? LC_POLY : 42'd0);
    end
  end

  pic_icg u_gate_code (
    .clk         (clk),
    .enable      (lane_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // the inserted zero of the short PN period is the window's last chip
  always_ff @(posedge code_clk) begin
    code_pn_i <= walk_pn_i;
    code_pn_q <= walk_pn_q;
    code_lc <= walk_lc;
    sign_i <= chip_pn_i ^ chip_lc;
    sign_q <= chip_pn_q ^ chip_lc;
    if ((return_index == 7'd63) & win_last_period_window) begin
      sign_i[3] <= chip_lc[3];
      sign_q[3] <= chip_lc[3];
    end
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group <= '0;
    end else if (first_return) begin
      group <= '0;
    end else if (group_return) begin
      group <= group + 1'b1;
    end
  end

  assign group_last = group == 6'd63;

  // sample alignment
  logic [127:0]     previous_data;
  logic [175:0]     joined_data;
  logic [7:0][15:0] aligned;

  always_ff @(posedge code_clk) begin
    previous_data <= lane_rd_data;
  end

  assign joined_data = {lane_rd_data[47:0], previous_data};

  for (genvar k = 0; k < 8; k++) begin : g_align
    always_comb begin
      case (active_offset)
        2'd0: aligned[k] = joined_data[16*k +: 16];
        2'd1: aligned[k] = joined_data[16*(k+1) +: 16];
        2'd2: aligned[k] = joined_data[16*(k+2) +: 16];
        default: aligned[k] = joined_data[16*(k+3) +: 16];
      endcase
    end
  end

  // stage-2 add-back
  // the q part of a sample uses the chip before, so sample 0 takes the last
  // chip of the previous group
  logic       walsh_now;
  logic       walsh_before;
  logic       sign_q_before;
  logic [7:0] part_i;
  logic [7:0] part_q;
  logic [7:0][7:0] added_i;
  logic [7:0][7:0] added_q;

  assign walsh_now = ^(active_symbol & group);

  assign part_q[0] = sign_q_before ^ walsh_before;

  for (genvar k = 0; k < 8; k++) begin : g_add
    logic              pick_sum;
    logic [9:0]        step_i;
    logic [9:0]        step_q;
    logic              negate_i;
    logic              negate_q;
    logic signed [9:0] sum_i;
    logic signed [9:0] sum_q;

    assign part_i[k] = sign_i[k/2] ^ walsh_now;
    if (k > 0) begin : g_part
      assign part_q[k] = sign_q[(k-1)/2] ^ walsh_now;
    end

    // i takes D when the two signs agree and S otherwise, q the other one
    assign pick_sum = part_i[k] ^ part_q[k];

    always_comb begin
      step_i = pick_sum ? active_step[1] : active_step[0];
      step_q = pick_sum ? active_step[0] : active_step[1];
      negate_i = part_i[k];
      negate_q = part_q[k];
      if ((k == 0) && (group == 6'd0)) begin
        step_i = active_step[2];
        step_q = active_step[3];
        negate_q = part_i[k];
      end
    end

    assign sum_i = 10'(signed'(aligned[k][7:0])) + (10'(signed'(step_i[8:0])) ^ {10{negate_i}})
                 + 10'(negate_i | step_i[9]);
    assign sum_q = 10'(signed'(aligned[k][15:8])) + (10'(signed'(step_q[8:0])) ^ {10{negate_q}})
                 + 10'(negate_q | step_q[9]);

    always_comb begin
      if (sum_i > 10'sd127) begin
        added_i[k] = 8'h7f;
      end else if (sum_i < -10'sd128) begin
        added_i[k] = 8'h80;
      end else begin
        added_i[k] = sum_i[7:0];
      end
      if (sum_q > 10'sd127) begin
        added_q[k] = 8'h7f;
      end else if (sum_q < -10'sd128) begin
        added_q[k] = 8'h80;
      end else begin
        added_q[k] = sum_q[7:0];
      end
    end
  end

  // group register
  logic            group_valid;
  logic            group_clk;
  logic [7:0][7:0] held_i;
  logic [7:0][7:0] held_q;
  logic [3:0]      held_sign_i;
  logic [3:0]      held_sign_q;
  logic            held_first;
  logic            held_last;

  pic_icg u_gate_group (
    .clk         (clk),
    .enable      (group_return),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    held_i <= added_i;
    held_q <= added_q;
    held_sign_i <= sign_i;
    held_sign_q <= sign_q;
    held_first <= group == 6'd0;
    held_last <= group_last;
    sign_q_before <= sign_q[3];
    walsh_before <= walsh_now;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= group_return;
    end
  end

  // despread to one walsh chip
  // terms are negated in ones' complement and the count of negated terms
  // completes the two's complement
  logic [7:0][8:0] term_list_i;
  logic [7:0][8:0] term_list_q;
  logic [11:0]      chip_i;
  logic [11:0]      chip_q;

  for (genvar t = 0; t < 4; t++) begin : g_term
    assign term_list_i[2*t] = {held_i[2*t][7], held_i[2*t]} ^ {9{held_sign_i[t]}};
    assign term_list_i[2*t+1] = {held_q[2*t+1][7], held_q[2*t+1]} ^ {9{held_sign_q[t]}};
    assign term_list_q[2*t] = {held_q[2*t][7], held_q[2*t]} ^ {9{held_sign_i[t]}};
    assign term_list_q[2*t+1] = {held_i[2*t+1][7], held_i[2*t+1]} ^ {9{~held_sign_q[t]}};
  end

  logic [3:0] negate_count_i;
  logic [3:0] negate_count_q;

  assign negate_count_i = 4'(held_sign_i[0]) + 4'(held_sign_i[1]) + 4'(held_sign_i[2]) + 4'(held_sign_i[3])
                        + 4'(held_sign_q[0]) + 4'(held_sign_q[1]) + 4'(held_sign_q[2]) + 4'(held_sign_q[3]);
  assign negate_count_q = 4'(held_sign_i[0]) + 4'(held_sign_i[1]) + 4'(held_sign_i[2]) + 4'(held_sign_i[3])
                        + 4'(!held_sign_q[0]) + 4'(!held_sign_q[1]) + 4'(!held_sign_q[2]) + 4'(!held_sign_q[3]);

  // adder tree
  logic [3:0][9:0]  pair_i;
  logic [3:0][9:0]  pair_q;
  logic [1:0][10:0] quad_i;
  logic [1:0][10:0] quad_q;

  for (genvar t = 0; t < 4; t++) begin : g_pair
    assign pair_i[t] = 10'(signed'(term_list_i[2*t])) + 10'(signed'(term_list_i[2*t+1]));
    assign pair_q[t] = 10'(signed'(term_list_q[2*t])) + 10'(signed'(term_list_q[2*t+1]));
  end

  for (genvar t = 0; t < 2; t++) begin : g_quad
    assign quad_i[t] = 11'(signed'(pair_i[2*t])) + 11'(signed'(pair_i[2*t+1]));
    assign quad_q[t] = 11'(signed'(pair_q[2*t])) + 11'(signed'(pair_q[2*t+1]));
  end

  assign chip_i = 12'(signed'(quad_i[0])) + 12'(signed'(quad_i[1])) + 12'(negate_count_i);
  assign chip_q = 12'(signed'(quad_q[0])) + 12'(signed'(quad_q[1])) + 12'(negate_count_q);

  // walsh chip out
  logic chip_clk;

  pic_icg u_gate_chip (
    .clk         (clk),
    .enable      (group_valid),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  always_ff @(posedge chip_clk) begin
    wc_i <= chip_i;
    wc_q <= chip_q;
    wc_first <= held_first;
    wc_last <= held_last;
    wc_finger <= active_finger;
    wc_user <= active_user;
    wc_ufirst <= active_first;
    wc_ulast <= active_last;
    wc_stage2 <= active_stage2;
  end

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wc_valid <= 1'b0;
    end else begin
      wc_valid <= group_valid;
    end
  end

  assign lane_busy = next_valid | lane_rd_req | (return_index != 7'd0) | group_valid | wc_valid
                   | decision_wait | prepare_active | dec_rd_req;

endmodule
