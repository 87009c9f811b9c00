module pic_ring (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  core_block,
  input  logic                  ing_valid,
  input  logic [63:0]           ing_data0,
  input  logic [63:0]           ing_data1,
  input  logic [17:0]           ing_last_n,
  input  logic                  lane_rd_req,
  input  logic                  lane_rd_ant,
  input  logic [9:0]            lane_rd_word,
  output logic                  lane_rd_gnt,
  output logic                  lane_rd_valid,
  output logic [127:0]          lane_rd_data,
  input  logic [1:0]            rmw_rd_req,
  input  logic [1:0][9:0]       rmw_rd_word,
  output logic [1:0]            rmw_rd_valid,
  output logic [1:0][63:0]      rmw_rd_data,
  input  logic [1:0]            rmw_wr_req,
  input  logic [1:0][9:0]       rmw_wr_word,
  input  logic [1:0][63:0]      rmw_wr_data,
  input  logic                  rmw_wr_block,
  input  logic                  pn_realign,
  output logic [17:0]           ring_written_n,
  output logic                  ring_fresh
);

  // ingest queue with a head per antenna
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_clk;
  logic [DEPTH-1:0]       entry_load;
  logic [63:0]            queue_data0 [DEPTH];
  logic [63:0]            queue_data1 [DEPTH];
  logic [15:0]            queue_tag   [DEPTH];
  logic [2:0]             tail;
  logic [1:0][2:0]        head;
  logic [1:0]             pending;
  logic [1:0]             pop;
  logic [1:0][9:0]        head_word;
  logic [1:0][63:0]       head_data;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    assign entry_load[e] = ing_valid && (tail[1:0] == 2'(e));

    pic_icg u_icg_entry (
      .clk         (clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [63:0] data0;
    logic [63:0] data1;
    logic [15:0] tag;

    always_ff @(posedge entry_clk[e]) begin
      data0 <= ing_data0;
      data1 <= ing_data1;
      tag <= ing_last_n[17:2];
    end

    assign queue_data0[e] = data0;
    assign queue_data1[e] = data1;
    assign queue_tag[e] = tag;
  end

  // the queue never fills, because cancel holds an antenna for at most one
  // sweep (under 700 cycles) and a word arrives every 200 cycles
  for (genvar a = 0; a < 2; a++) begin : g_head
    assign pending[a] = (head[a] != tail);
    assign head_word[a] = queue_tag[head[a][1:0]][9:0];
  end

  assign head_data[0] = queue_data0[head[0][1:0]];
  assign head_data[1] = queue_data1[head[1][1:0]];

  // arbitration per SRAM, cancel before ingest before the lane
  logic [1:0][1:0] rmw_busy;
  logic [1:0][1:0] ingest_write;
  logic [1:0]      ingest_take;
  logic            lane_take;

  for (genvar a = 0; a < 2; a++) begin : g_busy
    for (genvar p = 0; p < 2; p++) begin : g_parity
      assign rmw_busy[a][p] = (rmw_rd_req[a] && (rmw_rd_word[a][0] == 1'(p)))
                            || (rmw_wr_req[a] && (rmw_wr_word[a][0] == 1'(p)));
      assign ingest_write[a][p] = pending[a] && (head_word[a][0] == 1'(p)) && !rmw_busy[a][p];
    end
    assign ingest_take[a] = |ingest_write[a];
    assign pop[a] = ingest_take[a];
  end

  assign lane_rd_gnt = lane_rd_req && !ingest_take[lane_rd_ant] && !(|rmw_busy[lane_rd_ant]);
  assign lane_take = lane_rd_gnt;

  // pin registers and macros
  logic [1:0][1:0]        pin_en;
  logic [1:0][1:0]        pin_we;
  logic [1:0][1:0][8:0]   pin_addr;
  logic [1:0][1:0][63:0]  pin_wdata;
  logic [1:0][1:0][63:0]  sram_rdata;
  logic [1:0][1:0][63:0]  capture;
  logic [1:0][1:0]        read_pin;
  logic [1:0][1:0]        read_access;

  logic [8:0] lane_next_half;

  assign lane_next_half = lane_rd_word[9:1] + 9'(lane_rd_word[0]);

  for (genvar a = 0; a < 2; a++) begin : g_ant
    for (genvar p = 0; p < 2; p++) begin : g_sram
      logic       access;
      logic       write;
      logic       rmw_write;
      logic       rmw_read;
      logic       lane_read;
      logic [8:0] address;
      logic [63:0] write_data;
      logic       clk_addr;
      logic       clk_wdata;
      logic       clk_capture;

      assign rmw_write = rmw_wr_req[a] && (rmw_wr_word[a][0] == 1'(p));
      assign rmw_read = rmw_rd_req[a] && (rmw_rd_word[a][0] == 1'(p));
      assign lane_read = lane_take && (lane_rd_ant == 1'(a));
      assign write = rmw_write || ingest_write[a][p];
      assign access = write || rmw_read || lane_read;

      always_comb begin
        if (rmw_write) begin
          address = rmw_wr_word[a][9:1];
        end else if (rmw_read) begin
          address = rmw_rd_word[a][9:1];
        end else if (ingest_write[a][p]) begin
          address = head_word[a][9:1];
        end else if (lane_rd_word[0] == 1'(p)) begin
          address = lane_rd_word[9:1];
        end else begin
          address = lane_next_half;
        end
      end

      assign write_data = rmw_write ? rmw_wr_data[a] : head_data[a];

      pic_icg u_icg_addr (
        .clk         (clk),
        .enable      (access),
        .test_enable (scan_en),
        .gated_clk   (clk_addr)
      );

      pic_icg u_icg_wdata (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (clk_wdata)
      );

      // pin flops take no asynchronous reset, so a reset never cuts an access
      always_ff @(posedge clk) begin
        pin_en[a][p] <= access && !core_block;

        // a blocked write-back keeps its cycle as a read that nobody captures,
        // so ingest waits exactly as it would for the write
        pin_we[a][p] <= write && !core_block && !(rmw_write && rmw_wr_block);
        read_pin[a][p] <= access && !write && !core_block;
        read_access[a][p] <= read_pin[a][p];
      end

      always_ff @(posedge clk_addr) begin
        pin_addr[a][p] <= address;
      end

      always_ff @(posedge clk_wdata) begin
        pin_wdata[a][p] <= write_data;
      end

      // capture at the macro edge
      pic_icg u_icg_capture (
        .clk         (clk),
        .enable      (read_access[a][p]),
        .test_enable (scan_en),
        .gated_clk   (clk_capture)
      );

      logic [63:0] read_data;

      always_ff @(posedge clk_capture) begin
        read_data <= sram_rdata[a][p];
      end

      assign capture[a][p] = read_data;
    end
  end

  pic_sram_512x64 u_ring0_even (
    .clk   (clk),
    .en    (pin_en[0][0]),
    .we    (pin_we[0][0]),
    .addr  (pin_addr[0][0]),
    .wdata (pin_wdata[0][0]),
    .rdata (sram_rdata[0][0])
  );

  pic_sram_512x64 u_ring0_odd (
    .clk   (clk),
    .en    (pin_en[0][1]),
    .we    (pin_we[0][1]),
    .addr  (pin_addr[0][1]),
    .wdata (pin_wdata[0][1]),
    .rdata (sram_rdata[0][1])
  );

  pic_sram_512x64 u_ring1_even (
    .clk   (clk),
    .en    (pin_en[1][0]),
    .we    (pin_we[1][0]),
    .addr  (pin_addr[1][0]),
    .wdata (pin_wdata[1][0]),
    .rdata (sram_rdata[1][0])
  );

  pic_sram_512x64 u_ring1_odd (
    .clk   (clk),
    .en    (pin_en[1][1]),
    .we    (pin_we[1][1]),
    .addr  (pin_addr[1][1]),
    .wdata (pin_wdata[1][1]),
    .rdata (sram_rdata[1][1])
  );

  // read steering, three stages after the request
  logic [2:0] lane_stage;
  logic [2:0] lane_ant_stage;
  logic [2:0] lane_odd_stage;
  logic [1:0][3:0] rmw_stage;
  logic [1:0][3:0] rmw_odd_stage;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_stage <= '0;
      lane_ant_stage <= '0;
      lane_odd_stage <= '0;
      rmw_stage <= '0;
      rmw_odd_stage <= '0;
    end else begin
      lane_stage <= {lane_stage[1:0], lane_take};
      lane_ant_stage <= {lane_ant_stage[1:0], lane_rd_ant};
      lane_odd_stage <= {lane_odd_stage[1:0], lane_rd_word[0]};
      rmw_stage[0] <= {rmw_stage[0][2:0], rmw_rd_req[0]};
      rmw_stage[1] <= {rmw_stage[1][2:0], rmw_rd_req[1]};
      rmw_odd_stage[0] <= {rmw_odd_stage[0][2:0], rmw_rd_word[0][0]};
      rmw_odd_stage[1] <= {rmw_odd_stage[1][2:0], rmw_rd_word[1][0]};
    end
  end

  logic [1:0][63:0] lane_pair;

  assign lane_pair = capture[lane_ant_stage[2]];
  assign lane_rd_valid = lane_stage[2];
  assign lane_rd_data = lane_odd_stage[2] ? {lane_pair[0], lane_pair[1]} : {lane_pair[1], lane_pair[0]};

  // cancel alternates even and odd words, so each capture register holds
  // for two cycles and the data is handed over in the second one
  for (genvar a = 0; a < 2; a++) begin : g_rmw_out
    assign rmw_rd_valid[a] = rmw_stage[a][3];
    assign rmw_rd_data[a] = capture[a][rmw_odd_stage[a][3]];
  end

  // queue pointers and the written mark
  logic [2:0] done;
  logic       mark_load;
  logic       clk_mark;

  // an entry is free, and its word counts as written, once both heads passed it
  assign mark_load = (head[0] != done) && (head[1] != done);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail <= '0;
      head <= '0;
      done <= '0;
    end else begin
      if (ing_valid) begin
        tail <= tail + 3'd1;
      end
      if (pop[0]) begin
        head[0] <= head[0] + 3'd1;
      end
      if (pop[1]) begin
        head[1] <= head[1] + 3'd1;
      end
      if (mark_load) begin
        done <= done + 3'd1;
      end
    end
  end

  pic_icg u_icg_mark (
    .clk         (clk),
    .enable      (mark_load),
    .test_enable (scan_en),
    .gated_clk   (clk_mark)
  );

  always_ff @(posedge clk_mark or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_written_n <= '0;
    end else begin
      ring_written_n <= {queue_tag[done[1:0]], 2'b11};
    end
  end

  // the written mark counts in the current numbering once the first word
  // queued after the last realignment is written. a realignment roll
  // completes no word, so the tail then points at that word's entry.
  logic [2:0] fresh_entry;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh_entry <= '0;
      ring_fresh <= 1'b0;
    end else if (pn_realign) begin
      fresh_entry <= tail;
      ring_fresh <= 1'b0;
    end else if (mark_load && (done == fresh_entry)) begin
      ring_fresh <= 1'b1;
    end
  end

endmodule
