module pic_detect (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_block,
  input  logic        gate_detect,

  input  logic [3:0]  cfg_backoff,
  input  logic [4:0]  cfg_scale,
  input  logic        cfg_stages,
  input  logic [8:0]  win_k,

  input  logic        bin_valid,
  input  logic [17:0] bin_i,
  input  logic [17:0] bin_q,
  input  logic [5:0]  bin_index,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [7:0]  bin_finger,
  input  logic [5:0]  bin_user,
  input  logic        bin_ufirst,
  input  logic        bin_ulast,
  input  logic        bin_stage2,

  output logic        dec_wr_valid,
  output logic [7:0]  dec_wr_addr,
  output logic [31:0] dec_wr_data,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic        det_user_done,
  output logic        det_busy
);

  // unit clock
  logic gate_q;
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gate_q <= 1'b0;
    end else begin
      gate_q <= gate_detect;
    end
  end

  assign unit_enable = gate_q | bin_valid | det_busy;

  pic_icg u_gate_unit (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // pipeline valids
  logic square_valid;
  logic sum_valid;
  logic energy_valid;
  logic final_valid;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      square_valid <= 1'b0;
      sum_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      square_valid <= bin_valid;
      sum_valid <= square_valid;
      energy_valid <= sum_valid;
    end
  end

  logic square_clk;
  logic sum_clk;
  logic energy_clk;
  logic accumulate_clk;

  pic_icg u_gate_square (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  pic_icg u_gate_sum (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  pic_icg u_gate_energy (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  pic_icg u_gate_accumulate (
    .clk         (clk),
    .enable      (energy_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  // squarer partial products
  // y^2 = x^2 + s(2x + 1) with x = y ^ s, and x is split 8 and 9 bits so the
  // three partial products fit one stage
  logic [16:0] mag_i;
  logic [16:0] mag_q;
  logic [15:0] high_high_i;
  logic [16:0] high_low_i;
  logic [17:0] low_low_i;
  logic [17:0] correct_i;
  logic [15:0] high_high_q;
  logic [16:0] high_low_q;
  logic [17:0] low_low_q;
  logic [17:0] correct_q;

  assign mag_i = bin_i[16:0] ^ {17{bin_i[17]}};
  assign mag_q = bin_q[16:0] ^ {17{bin_q[17]}};

  always_ff @(posedge square_clk) begin
    high_high_i <= mag_i[16:9] * mag_i[16:9];
    high_low_i <= mag_i[16:9] * mag_i[8:0];
    low_low_i <= mag_i[8:0] * mag_i[8:0];
    correct_i <= bin_i[17] ? {mag_i, 1'b1} : 18'd0;
    high_high_q <= mag_q[16:9] * mag_q[16:9];
    high_low_q <= mag_q[16:9] * mag_q[8:0];
    low_low_q <= mag_q[8:0] * mag_q[8:0];
    correct_q <= bin_q[17] ? {mag_q, 1'b1} : 18'd0;
  end

  // squares
  logic [34:0] square_i;
  logic [34:0] square_q;

  always_ff @(posedge sum_clk) begin
    square_i <= {1'b0, high_high_i, 18'd0} + {8'd0, high_low_i, 10'd0} + {17'd0, low_low_i} + {17'd0, correct_i};
    square_q <= {1'b0, high_high_q, 18'd0} + {8'd0, high_low_q, 10'd0} + {17'd0, low_low_q} + {17'd0, correct_q};
  end

  // bin energy, rounded half up
  logic [23:0] energy;

  always_ff @(posedge energy_clk) begin
    energy <= 24'(({1'b0, square_i} + {1'b0, square_q} + 36'd512) >> 10);
  end

  // bin tags
  logic [5:0] square_index;
  logic       square_last;
  logic       square_ufirst;
  logic       square_ulast;
  logic [5:0] sum_index;
  logic       sum_last;
  logic       sum_ufirst;
  logic       sum_ulast;
  logic [5:0] energy_index;
  logic       energy_last;
  logic       energy_ufirst;
  logic       energy_ulast;

  always_ff @(posedge square_clk) begin
    square_index <= bin_index;
    square_last <= bin_last;
    square_ufirst <= bin_ufirst;
    square_ulast <= bin_ulast;
  end

  always_ff @(posedge sum_clk) begin
    sum_index <= square_index;
    sum_last <= square_last;
    sum_ufirst <= square_ufirst;
    sum_ulast <= square_ulast;
  end

  always_ff @(posedge energy_clk) begin
    energy_index <= sum_index;
    energy_last <= sum_last;
    energy_ufirst <= sum_ufirst;
    energy_ulast <= sum_ulast;
  end

  // noncoherent sum, one rotation per finger
  logic [63:0][25:0] user_sum;
  logic [25:0]       sum_head;
  logic [25:0]       sum_next;

  assign sum_head = user_sum[63];
  assign sum_next = energy_ufirst ? {2'b00, energy} : sum_head + {2'b00, energy};

  always_ff @(posedge accumulate_clk) begin
    user_sum[0] <= sum_next;
    for (int k = 1; k < 64; k++) begin
      user_sum[k] <= user_sum[k-1];
    end
  end

  // final sums of the user's last finger
  logic        final_load;
  logic        final_clk;
  logic [25:0] final_sum;
  logic [5:0]  final_index;
  logic        final_last;

  assign final_load = energy_valid & energy_ulast;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= final_load;
    end
  end

  pic_icg u_gate_final (
    .clk         (clk),
    .enable      (final_load),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_sum <= sum_next;
    final_index <= energy_index;
    final_last <= energy_last;
  end

  // argmax, lowest bin on ties
  logic        best_load;
  logic        best_clk;
  logic [25:0] best_sum;
  logic [5:0]  best_index;

  assign best_load = final_valid & ((final_index == 6'd0) | (final_sum > best_sum));

  pic_icg u_gate_best (
    .clk         (clk),
    .enable      (best_load),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    best_sum <= final_sum;
    best_index <= final_index;
  end

  // dual maxima per symbol bit
  // bins arrive in natural order, so bin 0 opens every clear-bit maximum and
  // bin 2^i opens the set-bit maximum of bit i
  logic [5:0][25:0] max_set;
  logic [5:0][25:0] max_clear;

  for (genvar i = 0; i < 6; i++) begin : g_max
    logic [25:0] held;
    logic        greater;
    logic        set_load;
    logic        clear_load;
    logic        set_clk;
    logic        clear_clk;

    assign held = final_index[i] ? max_set[i] : max_clear[i];
    assign greater = final_sum > held;
    assign set_load = final_valid & ((final_index == 6'(1 << i)) | (final_index[i] & greater));
    assign clear_load = final_valid & ((final_index == 6'd0) | (~final_index[i] & greater));

    pic_icg u_gate_set (
      .clk         (clk),
      .enable      (set_load),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    pic_icg u_gate_clear (
      .clk         (clk),
      .enable      (clear_load),
      .test_enable (scan_en),
      .gated_clk   (clear_clk)
    );

    always_ff @(posedge set_clk) begin
      max_set[i] <= final_sum;
    end

    always_ff @(posedge clear_clk) begin
      max_clear[i] <= final_sum;
    end
  end

  // user tags
  logic       user_load;
  logic       user_clk;
  logic [5:0] user_number;
  logic       user_stage2;
  logic [3:0] user_fingers;
  logic [3:0] finger_bit;

  assign user_load = bin_valid & bin_first;
  assign finger_bit = 4'b0001 << bin_finger[1:0];

  pic_icg u_gate_user (
    .clk         (clk),
    .enable      (user_load),
    .test_enable (scan_en),
    .gated_clk   (user_clk)
  );

  always_ff @(posedge user_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      user_number <= '0;
      user_stage2 <= 1'b0;
      user_fingers <= '0;
    end else begin
      user_number <= bin_user;
      user_stage2 <= bin_stage2;
      user_fingers <= bin_ufirst ? finger_bit : user_fingers | finger_bit;
    end
  end

  // decision sequence
  // the maxima are read in steps 0 to 2, before a one-finger next user can
  // overwrite them
  logic       decide_start;
  logic       post_active;
  logic [2:0] post_step;
  logic       post_clk;
  logic [5:0] post_user;
  logic       post_stage2;
  logic [3:0] post_fingers;
  logic [8:0] post_k;
  logic [5:0] post_symbol;

  assign decide_start = final_valid & final_last;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      post_active <= 1'b0;
      post_step <= '0;
    end else if (decide_start) begin
      post_active <= 1'b1;
      post_step <= '0;
    end else if (post_active) begin
      post_active <= post_step != 3'd7;
      post_step <= post_step + 1'b1;
    end
  end

  pic_icg u_gate_post (
    .clk         (clk),
    .enable      (decide_start),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  always_ff @(posedge post_clk) begin
    post_user <= user_number;
    post_stage2 <= user_stage2;
    post_fingers <= user_fingers;
    post_k <= win_k;
  end

  logic symbol_clk;
  logic symbol_load;

  assign symbol_load = post_active & (post_step == 3'd0);

  pic_icg u_gate_symbol (
    .clk         (clk),
    .enable      (symbol_load),
    .test_enable (scan_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    post_symbol <= best_index;
  end

  // metric operands and differences
  // operands are registered because the 27-bit difference alone takes most
  // of the period
  logic               operand_load;
  logic               operand_clk;
  logic               metric_diff_load;
  logic               metric_diff_clk;
  logic [25:0]        set_a;
  logic [25:0]        clear_a;
  logic [25:0]        set_b;
  logic [25:0]        clear_b;
  logic signed [26:0] diff_a;
  logic signed [26:0] diff_b;

  assign operand_load = post_active & (post_step < 3'd3);
  assign metric_diff_load = post_active & (post_step >= 3'd1) & (post_step <= 3'd3);

  pic_icg u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    case (post_step[1:0])
      2'd0: begin
        set_a <= max_set[0];
        clear_a <= max_clear[0];
        set_b <= max_set[1];
        clear_b <= max_clear[1];
      end
      2'd1: begin
        set_a <= max_set[2];
        clear_a <= max_clear[2];
        set_b <= max_set[3];
        clear_b <= max_clear[3];
      end
      default: begin
        set_a <= max_set[4];
        clear_a <= max_clear[4];
        set_b <= max_set[5];
        clear_b <= max_clear[5];
      end
    endcase
  end

  pic_icg u_gate_metric_diff (
    .clk         (clk),
    .enable      (metric_diff_load),
    .test_enable (scan_en),
    .gated_clk   (metric_diff_clk)
  );

  always_ff @(posedge metric_diff_clk) begin
    diff_a <= signed'({1'b0, set_a}) - signed'({1'b0, clear_a});
    diff_b <= signed'({1'b0, set_b}) - signed'({1'b0, clear_b});
  end

  // scale and saturate
  logic signed [26:0] scaled_a;
  logic signed [26:0] scaled_b;
  logic [7:0]         metric_a;
  logic [7:0]         metric_b;
  logic               metric_load;
  logic               metric_clk;
  logic [47:0]        metrics;

  assign scaled_a = diff_a >>> cfg_scale;
  assign scaled_b = diff_b >>> cfg_scale;

  always_comb begin
    if (scaled_a > 27'sd127) begin
      metric_a = 8'h7f;
    end else if (scaled_a < -27'sd128) begin
      metric_a = 8'h80;
    end else begin
      metric_a = scaled_a[7:0];
    end
    if (scaled_b > 27'sd127) begin
      metric_b = 8'h7f;
    end else if (scaled_b < -27'sd128) begin
      metric_b = 8'h80;
    end else begin
      metric_b = scaled_b[7:0];
    end
  end

  assign metric_load = post_active & (post_step >= 3'd2) & (post_step <= 3'd4);

  pic_icg u_gate_metric (
    .clk         (clk),
    .enable      (metric_load),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metrics <= {metric_b, metric_a, metrics[47:16]};
  end

  // result record
  logic record_send;

  assign record_send = post_active & (post_step == 3'd5) & (post_stage2 | ~cfg_stages);

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
      det_user_done <= 1'b0;
    end else begin
      rec_valid <= record_send;
      det_user_done <= post_active & (post_step == 3'd7);
    end
  end

  assign rec_data = {post_stage2, post_user, post_k, metrics};

  // finger store write stream
  // writes reach the pins five cycles after their bin, so the four idle
  // cycles between users land on the four read-backs
  logic        write_valid_1;
  logic        write_valid_2;
  logic        write_valid_3;
  logic        write_valid_4;
  logic [43:0] write_word_1;
  logic [43:0] write_word_2;
  logic [43:0] write_word_3;
  logic [43:0] write_word_4;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid_1 <= 1'b0;
      write_valid_2 <= 1'b0;
      write_valid_3 <= 1'b0;
      write_valid_4 <= 1'b0;
    end else begin
      write_valid_1 <= bin_valid;
      write_valid_2 <= write_valid_1;
      write_valid_3 <= write_valid_2;
      write_valid_4 <= write_valid_3;
    end
  end

  always_ff @(posedge square_clk) begin
    write_word_1 <= {bin_finger[1:0], bin_index, bin_q, bin_i};
  end

  always_ff @(posedge sum_clk) begin
    write_word_2 <= write_word_1;
  end

  always_ff @(posedge energy_clk) begin
    write_word_3 <= write_word_2;
  end

  always_ff @(posedge accumulate_clk) begin
    write_word_4 <= write_word_3;
  end

  // finger store port
  logic        read_request;
  logic [1:0]  read_finger;
  logic [5:0]  read_symbol;
  logic        port_load;
  logic        port_clk;
  logic        pin_en;
  logic        pin_we;
  logic [7:0]  pin_addr;
  logic [35:0] pin_wdata;
  logic [47:0] store_rdata;

  assign read_request = post_active & (post_step < 3'd4) & ~post_stage2;
  assign read_finger = post_step[1:0];
  assign read_symbol = (post_step == 3'd0) ? best_index : post_symbol;
  assign port_load = write_valid_4 | read_request;

  // no reset here, the inputs fall at the first edge of a core reset
  always_ff @(posedge clk) begin
    pin_en <= port_load;
    pin_we <= write_valid_4 & ~core_block;
  end

  pic_icg u_gate_port (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    pin_addr <= write_valid_4 ? write_word_4[43:36] : {read_finger, read_symbol};
    pin_wdata <= write_word_4[35:0];
  end

  pic_sram_256x48 u_fingers (
    .clk   (clk),
    .en    (pin_en),
    .we    (pin_we),
    .addr  (pin_addr),
    .wdata ({12'd0, pin_wdata}),
    .rdata (store_rdata)
  );

  // read capture at the macro edge
  logic        capture_load;
  logic        capture_clk;
  logic [17:0] capture_i;
  logic [17:0] capture_q;

  assign capture_load = post_active & (post_step >= 3'd2) & (post_step <= 3'd5);

  pic_icg u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_i <= store_rdata[17:0];
    capture_q <= store_rdata[35:18];
  end

  // amplitudes and decision writes
  logic               amplitude_load;
  logic               amplitude_clk;
  logic [1:0]         amplitude_finger;
  logic signed [22:0] scaled_i;
  logic signed [22:0] scaled_q;
  logic               decision_write;

  assign amplitude_load = post_active & (post_step >= 3'd3) & (post_step <= 3'd6);
  assign amplitude_finger = post_step[1:0] + 2'd1;
  assign scaled_i = 23'(signed'(capture_i)) * signed'({19'd0, cfg_backoff});
  assign scaled_q = 23'(signed'(capture_q)) * signed'({19'd0, cfg_backoff});
  assign decision_write = amplitude_load & post_fingers[amplitude_finger] & ~post_stage2;

  always_ff @(posedge unit_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dec_wr_valid <= 1'b0;
    end else begin
      dec_wr_valid <= decision_write;
    end
  end

  pic_icg u_gate_amplitude (
    .clk         (clk),
    .enable      (decision_write),
    .test_enable (scan_en),
    .gated_clk   (amplitude_clk)
  );

  always_ff @(posedge amplitude_clk) begin
    dec_wr_addr <= {post_user, amplitude_finger};
    dec_wr_data <= {13'((scaled_q + 23'sd256) >>> 9), 13'((scaled_i + 23'sd256) >>> 9), post_symbol};
  end

  assign det_busy = square_valid | sum_valid | energy_valid | final_valid | post_active
                  | write_valid_1 | write_valid_2 | write_valid_3 | write_valid_4
                  | rec_valid | dec_wr_valid | det_user_done;

endmodule
