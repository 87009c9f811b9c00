module pic_top #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic        smp_pnroll,

  output logic        soft_valid,
  output logic [63:0] soft_data,
  input  logic        soft_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // only the single-lane build exists, so the guard array has no element
  // for any other LANES value and elaboration stops in every tool
  logic lanes_guard [LANES == 1 ? 1 : 0];

  assign lanes_guard[0] = 1'b0;

  // chains are stitched by the flow
  assign scan_out = scan_in;

  // core reset sequence
  logic        reset_sync;
  logic        block_q;
  logic [15:0] release_history;
  logic        reset_q;
  logic        core_rst_n;
  logic        core_block;

  pic_sync #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_rst_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync)
  );

  // the write blocks rise at once and the asynchronous clear follows
  // sixteen cycles later, so that the clear never cuts an SRAM write or
  // soft_valid. the clear is kept active high in its flop so that
  // core_rst_n falls from any power-up state and reaches the gated banks.
  always_ff @(posedge clk) begin
    block_q <= ~reset_sync;
    release_history <= {release_history[14:0], reset_sync};
    reset_q <= ~reset_sync && !(|release_history);
  end

  assign core_block = block_q;
  assign core_rst_n = test_mode ? rst_n : ~reset_q;

  // ingest
  logic        ing_valid;
  logic [63:0] ing_data0;
  logic [63:0] ing_data1;
  logic [17:0] ing_last_n;
  logic        pn_roll;
  logic [1:0]  pn_period;
  logic        pn_known;
  logic        pn_realign;

  pic_ingest u_ingest (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .core_block (core_block),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_pnroll (smp_pnroll),
    .ing_valid  (ing_valid),
    .ing_data0  (ing_data0),
    .ing_data1  (ing_data1),
    .ing_last_n (ing_last_n),
    .pn_roll    (pn_roll),
    .pn_period  (pn_period),
    .pn_known   (pn_known),
    .pn_realign (pn_realign)
  );

  // residual ring
  logic                  lane_rd_req;
  logic                  lane_rd_ant;
  logic [9:0]            lane_rd_word;
  logic                  lane_rd_gnt;
  logic                  lane_rd_valid;
  logic [127:0]          lane_rd_data;
  logic [1:0]            rmw_rd_req;
  logic [1:0][9:0]       rmw_rd_word;
  logic [1:0]            rmw_rd_valid;
  logic [1:0][63:0]      rmw_rd_data;
  logic [1:0]            rmw_wr_req;
  logic [1:0][9:0]       rmw_wr_word;
  logic [1:0][63:0]      rmw_wr_data;
  logic [17:0]           ring_written_n;
  logic                  ring_fresh;
  logic                  win_running;
  logic                  win_cut;
  logic                  win_discard;

  pic_ring u_ring (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .core_block     (core_block),
    .ing_valid      (ing_valid),
    .ing_data0      (ing_data0),
    .ing_data1      (ing_data1),
    .ing_last_n     (ing_last_n),
    .lane_rd_req    (lane_rd_req),
    .lane_rd_ant    (lane_rd_ant),
    .lane_rd_word   (lane_rd_word),
    .lane_rd_gnt    (lane_rd_gnt),
    .lane_rd_valid  (lane_rd_valid),
    .lane_rd_data   (lane_rd_data),
    .rmw_rd_req     (rmw_rd_req),
    .rmw_rd_word    (rmw_rd_word),
    .rmw_rd_valid   (rmw_rd_valid),
    .rmw_rd_data    (rmw_rd_data),
    .rmw_wr_req     (rmw_wr_req),
    .rmw_wr_block   (win_discard),
    .rmw_wr_word    (rmw_wr_word),
    .rmw_wr_data    (rmw_wr_data),
    .pn_realign     (pn_realign),
    .ring_written_n (ring_written_n),
    .ring_fresh     (ring_fresh)
  );

  // active configuration and bridge ports
  logic        cfg_en;
  logic [3:0]  cfg_backoff;
  logic        cfg_stages;
  logic [11:0] cfg_delay;
  logic        delay_hold;
  logic [4:0]  cfg_scale;
  logic        cfg_order_sel;
  logic        commit_req;
  logic        commit_grant;
  logic        commit_ack;
  logic        ctx_wr_req;
  logic [7:0]  ctx_wr_addr;
  logic [63:0] ctx_wr_data;
  logic        ctx_rd_req;
  logic [7:0]  ctx_rd_addr;
  logic        ctx_rd_gnt;
  logic        ctx_rd_valid;
  logic [63:0] ctx_rd_data;
  logic        ev_overrun;
  logic        ev_range;
  logic        ev_lc_applied;
  logic        ev_dropped;
  logic [8:0]  seq_k;
  logic [1:0]  seq_phase;
  logic        seq_pn_known;
  logic        lc_arm;
  logic [41:0] lc_value;
  logic        lc_armed;

  // window events and references
  logic        evt;
  logic [8:0]  evt_k;
  logic        evt_start;
  logic        evt_init;
  logic [8:0]  win_k;
  logic [14:0] win_pn_i;
  logic [14:0] win_pn_q;
  logic [41:0] win_lc;
  logic        win_last_period_window;

  // finger descriptors
  logic        fd_valid;
  logic        fd_ready;
  logic [7:0]  fd_finger;
  logic [5:0]  fd_user;
  logic        fd_ant;
  logic [11:0] fd_start;
  logic [41:0] fd_mask;
  logic        fd_first;
  logic        fd_last;
  logic        fd_stage2;

  // sweep descriptors
  logic [1:0]             sw_valid;
  logic [1:0]             sw_ready;
  logic [1:0]             sw_last;
  logic [1:0][3:0]        sw_fvalid;
  logic [1:0][3:0][7:0]   sw_finger;
  logic [1:0][3:0][11:0]  sw_start;
  logic [1:0][3:0][41:0]  sw_mask;
  logic                   r_done;

  // unit activity and gates
  logic        lane_busy;
  logic        fht_busy;
  logic        det_busy;
  logic        det_user_done;
  logic        gate_lane;
  logic        gate_fht;
  logic        gate_detect;
  logic        gate_cancel;

  pic_seq u_seq (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_block             (core_block),
    .ring_written_n         (ring_written_n),
    .ring_fresh             (ring_fresh),
    .pn_period              (pn_period),
    .pn_known               (pn_known),
    .pn_realign             (pn_realign),
    .cfg_en                 (cfg_en),
    .cfg_stages             (cfg_stages),
    .cfg_delay              (cfg_delay),
    .delay_hold             (delay_hold),
    .cfg_order_sel          (cfg_order_sel),
    .commit_req             (commit_req),
    .commit_grant           (commit_grant),
    .commit_ack             (commit_ack),
    .ctx_wr_req             (ctx_wr_req),
    .ctx_wr_addr            (ctx_wr_addr),
    .ctx_wr_data            (ctx_wr_data),
    .ctx_rd_req             (ctx_rd_req),
    .ctx_rd_addr            (ctx_rd_addr),
    .ctx_rd_gnt             (ctx_rd_gnt),
    .ctx_rd_valid           (ctx_rd_valid),
    .ctx_rd_data            (ctx_rd_data),
    .ev_overrun             (ev_overrun),
    .ev_range               (ev_range),
    .seq_k                  (seq_k),
    .seq_phase              (seq_phase),
    .seq_pn_known           (seq_pn_known),
    .evt                    (evt),
    .evt_k                  (evt_k),
    .evt_start              (evt_start),
    .evt_init               (evt_init),
    .win_k                  (win_k),
    .fd_valid               (fd_valid),
    .fd_ready               (fd_ready),
    .fd_finger              (fd_finger),
    .fd_user                (fd_user),
    .fd_ant                 (fd_ant),
    .fd_start               (fd_start),
    .fd_mask                (fd_mask),
    .fd_first               (fd_first),
    .fd_last                (fd_last),
    .fd_stage2              (fd_stage2),
    .sw_valid               (sw_valid),
    .sw_ready               (sw_ready),
    .sw_last                (sw_last),
    .sw_fvalid              (sw_fvalid),
    .sw_finger              (sw_finger),
    .sw_start               (sw_start),
    .sw_mask                (sw_mask),
    .r_done                 (r_done),
    .lane_busy              (lane_busy),
    .fht_busy               (fht_busy),
    .det_busy               (det_busy),
    .det_user_done          (det_user_done),
    .gate_lane              (gate_lane),
    .gate_fht               (gate_fht),
    .gate_detect            (gate_detect),
    .gate_cancel            (gate_cancel),
    .win_running            (win_running),
    .win_cut                (win_cut),
    .win_discard            (win_discard)
  );

  pic_pnref u_pnref (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .evt                    (evt),
    .evt_k                  (evt_k),
    .evt_start              (evt_start),
    .evt_init               (evt_init),
    .pn_roll                (pn_roll),
    .pn_period              (pn_period),
    .lc_arm                 (lc_arm),
    .lc_value               (lc_value),
    .lc_armed               (lc_armed),
    .ev_lc_applied          (ev_lc_applied),
    .win_pn_i               (win_pn_i),
    .win_pn_q               (win_pn_q),
    .win_lc                 (win_lc),
    .win_last_period_window (win_last_period_window)
  );

  // lane: despread, transform, detector
  logic        wc_valid;
  logic [11:0] wc_i;
  logic [11:0] wc_q;
  logic        wc_first;
  logic        wc_last;
  logic [7:0]  wc_finger;
  logic [5:0]  wc_user;
  logic        wc_ufirst;
  logic        wc_ulast;
  logic        wc_stage2;
  logic        bin_valid;
  logic [17:0] bin_i;
  logic [17:0] bin_q;
  logic [5:0]  bin_index;
  logic        bin_first;
  logic        bin_last;
  logic [7:0]  bin_finger;
  logic [5:0]  bin_user;
  logic        bin_ufirst;
  logic        bin_ulast;
  logic        bin_stage2;
  logic        dec_rd_req;
  logic [7:0]  dec_rd_addr;
  logic        dec_rd_valid;
  logic [31:0] dec_rd_data;
  logic        dec_wr_valid;
  logic [7:0]  dec_wr_addr;
  logic [31:0] dec_wr_data;
  logic        rec_valid;
  logic [63:0] rec_data;

  pic_lane u_lane (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .gate_lane              (gate_lane),
    .fd_valid               (fd_valid),
    .fd_ready               (fd_ready),
    .fd_finger              (fd_finger),
    .fd_user                (fd_user),
    .fd_ant                 (fd_ant),
    .fd_start               (fd_start),
    .fd_mask                (fd_mask),
    .fd_first               (fd_first),
    .fd_last                (fd_last),
    .fd_stage2              (fd_stage2),
    .win_pn_i               (win_pn_i),
    .win_pn_q               (win_pn_q),
    .win_lc                 (win_lc),
    .win_last_period_window (win_last_period_window),
    .lane_rd_req            (lane_rd_req),
    .lane_rd_ant            (lane_rd_ant),
    .lane_rd_word           (lane_rd_word),
    .lane_rd_gnt            (lane_rd_gnt),
    .lane_rd_valid          (lane_rd_valid),
    .lane_rd_data           (lane_rd_data),
    .dec_rd_req             (dec_rd_req),
    .dec_rd_addr            (dec_rd_addr),
    .dec_rd_valid           (dec_rd_valid),
    .dec_rd_data            (dec_rd_data),
    .wc_valid               (wc_valid),
    .wc_i                   (wc_i),
    .wc_q                   (wc_q),
    .wc_first               (wc_first),
    .wc_last                (wc_last),
    .wc_finger              (wc_finger),
    .wc_user                (wc_user),
    .wc_ufirst              (wc_ufirst),
    .wc_ulast               (wc_ulast),
    .wc_stage2              (wc_stage2),
    .lane_busy              (lane_busy)
  );

  pic_fht u_fht (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .gate_fht               (gate_fht),
    .wc_valid               (wc_valid),
    .wc_i                   (wc_i),
    .wc_q                   (wc_q),
    .wc_first               (wc_first),
    .wc_last                (wc_last),
    .wc_finger              (wc_finger),
    .wc_user                (wc_user),
    .wc_ufirst              (wc_ufirst),
    .wc_ulast               (wc_ulast),
    .wc_stage2              (wc_stage2),
    .bin_valid              (bin_valid),
    .bin_i                  (bin_i),
    .bin_q                  (bin_q),
    .bin_index              (bin_index),
    .bin_first              (bin_first),
    .bin_last               (bin_last),
    .bin_finger             (bin_finger),
    .bin_user               (bin_user),
    .bin_ufirst             (bin_ufirst),
    .bin_ulast              (bin_ulast),
    .bin_stage2             (bin_stage2),
    .fht_busy               (fht_busy)
  );

  pic_detect u_detect (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_block             (core_block),
    .gate_detect            (gate_detect),
    .cfg_backoff            (cfg_backoff),
    .cfg_scale              (cfg_scale),
    .cfg_stages             (cfg_stages),
    .win_k                  (win_k),
    .bin_valid              (bin_valid),
    .bin_i                  (bin_i),
    .bin_q                  (bin_q),
    .bin_index              (bin_index),
    .bin_first              (bin_first),
    .bin_last               (bin_last),
    .bin_finger             (bin_finger),
    .bin_user               (bin_user),
    .bin_ufirst             (bin_ufirst),
    .bin_ulast              (bin_ulast),
    .bin_stage2             (bin_stage2),
    .dec_wr_valid           (dec_wr_valid),
    .dec_wr_addr            (dec_wr_addr),
    .dec_wr_data            (dec_wr_data),
    .rec_valid              (rec_valid),
    .rec_data               (rec_data),
    .det_user_done          (det_user_done),
    .det_busy               (det_busy)
  );

  // regeneration and decision store
  pic_cancel u_cancel (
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
    .sw_ready               (sw_ready),
    .sw_last                (sw_last),
    .sw_fvalid              (sw_fvalid),
    .sw_finger              (sw_finger),
    .sw_start               (sw_start),
    .sw_mask                (sw_mask),
    .r_done                 (r_done),
    .rmw_rd_req             (rmw_rd_req),
    .rmw_rd_word            (rmw_rd_word),
    .rmw_rd_valid           (rmw_rd_valid),
    .rmw_rd_data            (rmw_rd_data),
    .rmw_wr_req             (rmw_wr_req),
    .rmw_wr_word            (rmw_wr_word),
    .rmw_wr_data            (rmw_wr_data),
    .dec_wr_valid           (dec_wr_valid),
    .dec_wr_addr            (dec_wr_addr),
    .dec_wr_data            (dec_wr_data),
    .dec_rd_req             (dec_rd_req),
    .dec_rd_addr            (dec_rd_addr),
    .dec_rd_valid           (dec_rd_valid),
    .dec_rd_data            (dec_rd_data)
  );

  // result stream
  pic_out u_out (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .core_block             (core_block),
    .rec_valid              (rec_valid),
    .rec_data               (rec_data),
    .win_running            (win_running),
    .win_cut                (win_cut),
    .win_discard            (win_discard),
    .soft_valid             (soft_valid),
    .soft_data              (soft_data),
    .soft_ready             (soft_ready),
    .ev_dropped             (ev_dropped)
  );

  // register file and APB bridge
  pic_apb u_apb (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .core_block             (core_block),
    .apb_pclk               (apb_pclk),
    .apb_presetn            (apb_presetn),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_paddr              (apb_paddr[12:2]),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .irq                    (irq),
    .cfg_en                 (cfg_en),
    .cfg_backoff            (cfg_backoff),
    .cfg_stages             (cfg_stages),
    .cfg_delay              (cfg_delay),
    .delay_hold             (delay_hold),
    .cfg_scale              (cfg_scale),
    .cfg_order_sel          (cfg_order_sel),
    .commit_req             (commit_req),
    .commit_grant           (commit_grant),
    .commit_ack             (commit_ack),
    .ctx_wr_req             (ctx_wr_req),
    .ctx_wr_addr            (ctx_wr_addr),
    .ctx_wr_data            (ctx_wr_data),
    .ctx_rd_req             (ctx_rd_req),
    .ctx_rd_addr            (ctx_rd_addr),
    .ctx_rd_gnt             (ctx_rd_gnt),
    .ctx_rd_valid           (ctx_rd_valid),
    .ctx_rd_data            (ctx_rd_data),
    .ev_overrun             (ev_overrun),
    .ev_range               (ev_range),
    .ev_realign             (pn_realign),
    .ev_lc_applied          (ev_lc_applied),
    .ev_dropped             (ev_dropped),
    .seq_k                  (seq_k),
    .seq_phase              (seq_phase),
    .seq_pn_known           (seq_pn_known),
    .lc_arm                 (lc_arm),
    .lc_value               (lc_value),
    .lc_armed               (lc_armed)
  );

endmodule
