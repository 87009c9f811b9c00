module pic_apb (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        core_block,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [12:2] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  output logic        cfg_en,
  output logic [3:0]  cfg_backoff,
  output logic        cfg_stages,
  output logic [11:0] cfg_delay,
  input  logic        delay_hold,
  output logic [4:0]  cfg_scale,
  output logic        cfg_order_sel,

  output logic        commit_req,
  input  logic        commit_grant,
  output logic        commit_ack,
  output logic        ctx_wr_req,
  output logic [7:0]  ctx_wr_addr,
  output logic [63:0] ctx_wr_data,
  output logic        ctx_rd_req,
  output logic [7:0]  ctx_rd_addr,
  input  logic        ctx_rd_gnt,
  input  logic        ctx_rd_valid,
  input  logic [63:0] ctx_rd_data,

  input  logic        ev_overrun,
  input  logic        ev_range,
  input  logic        ev_realign,
  input  logic        ev_lc_applied,
  input  logic        ev_dropped,
  input  logic [8:0]  seq_k,
  input  logic [1:0]  seq_phase,
  input  logic        seq_pn_known,

  output logic        lc_arm,
  output logic [41:0] lc_value,
  input  logic        lc_armed
);

  localparam logic [23:0] ID_BASE = 24'h50_4943;
  localparam logic [7:0] ID_REVISION = 8'h33;

  // identification, revision byte from tie cells
  logic [7:0] id_revision;

  pic_id #(
    .REVISION (ID_REVISION)
  ) u_id (
    .revision (id_revision)
  );

  // apb reset
  logic apb_reset_sync;
  logic apb_rst_n;

  pic_sync #(
    .WIDTH (1),
    .RESET (1'b1)
  ) u_apb_reset_sync (
    .clk   (apb_pclk),
    .rst_n (apb_presetn),
    .d     (1'b1),
    .q     (apb_reset_sync)
  );

  assign apb_rst_n = test_mode ? apb_presetn : apb_reset_sync;

  // core signals seen from the apb side
  logic core_ack;
  logic core_dirty;
  logic core_irq;
  logic ack_sync;
  logic block_sync;
  logic dirty_sync;
  logic irq_sync;

  pic_sync #(
    .WIDTH (4),
    .RESET (1'b0)
  ) u_core_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     ({core_ack, core_block, core_dirty, core_irq}),
    .q     ({ack_sync, block_sync, dirty_sync, irq_sync})
  );

  // address decode
  logic is_bridge;
  logic is_register;
  logic is_table;
  logic is_core;

  always_comb begin
    is_bridge = apb_paddr[12:2] == 11'h010;
    is_register = (apb_paddr[12:6] == 7'd0) && (apb_paddr[4:2] != 3'd7);
    is_table = (apb_paddr[12:11] == 2'b01) && (apb_paddr[10:3] < 8'd200);
    is_core = is_register | is_table;
  end

  // apb transfer control
  localparam logic [1:0] APB_IDLE = 2'd0;
  localparam logic [1:0] APB_LOAD = 2'd1;
  localparam logic [1:0] APB_ISSUE = 2'd2;
  localparam logic [1:0] APB_BUSY = 2'd3;

  logic [1:0]  apb_state;
  logic        request;
  logic        start;
  logic        start_local;
  logic        start_core;
  logic        load;
  logic        issue;
  logic        abort;
  logic        answer;
  logic        complete;
  logic        bridge_write;
  logic        error_next;
  logic [31:0] read_next;
  logic        lost;
  logic        lost_enable;
  logic [31:0] core_rdata;
  logic        core_err;

  // A transfer also starts in its access phase, so that one whose setup
  // phase fell inside the reset is still answered.
  always_comb begin
    start = apb_psel & ~(apb_penable & apb_pready) & (apb_state == APB_IDLE);
    start_local = start & (~is_core | block_sync);
    start_core = start & is_core & ~block_sync;
    load = (start_core | ((apb_state == APB_LOAD) & ~block_sync)) & ~request;
    issue = (apb_state == APB_ISSUE) & ~ack_sync & ~block_sync;
    abort = (apb_state != APB_IDLE) & block_sync;
    answer = (apb_state == APB_BUSY) & ack_sync & ~block_sync;
    complete = start_local | abort | answer;
    bridge_write = start_local & is_bridge & apb_pwrite;
  end

  always_comb begin
    error_next = 1'b1;
    read_next = '0;
    if (answer) begin
      error_next = core_err;
      read_next = core_rdata;
    end else if (start_local && is_bridge) begin
      error_next = 1'b0;
      read_next = {30'd0, lost_enable, lost};
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_state <= APB_IDLE;
    end else if (abort || answer) begin
      apb_state <= APB_IDLE;
    end else if (load) begin
      apb_state <= APB_ISSUE;
    end else if (start_core) begin
      apb_state <= APB_LOAD;
    end else if (issue) begin
      apb_state <= APB_BUSY;
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= complete;
      apb_pslverr <= complete & error_next;
    end
  end

  logic prdata_clk;

  pic_icg u_prdata_gate (
    .clk         (apb_pclk),
    .enable      (complete & ~apb_pwrite),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= read_next;
    end
  end

  // request and held bus
  // The bus is loaded one edge before the request rises and never while a
  // request is up. An APB reset landing on the load edge therefore leaves
  // the request low, and one landing on the request edge finds the bus
  // already settled. The request has no reset, so that one already on its
  // way to the core is finished by the handshake. A core reset drops it,
  // because the bridge then answers on its own.
  logic        bus_clk;
  logic        bus_write;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge apb_pclk) begin
    request <= issue | (request & ~ack_sync & ~block_sync);
  end

  pic_icg u_bus_gate (
    .clk         (apb_pclk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_write <= apb_pwrite;
    bus_addr <= apb_paddr[11:2];
    bus_wdata <= apb_pwdata;
  end

  // staged writes lost in a core reset
  // The core freezes its dirty level as it enters reset and clears it
  // sixteen clk cycles later. Sampling two apb_pclk cycles after the reset is
  // seen lands between the two.
  logic [2:0] block_history;
  logic       lost_capture;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      block_history <= '0;
    end else begin
      block_history <= {block_history[1:0], block_sync};
    end
  end

  assign lost_capture = block_history[1] & ~block_history[2] & dirty_sync;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      lost <= 1'b0;
      lost_enable <= 1'b0;
    end else begin
      if (lost_capture) begin
        lost <= 1'b1;
      end else if (bridge_write && apb_pwdata[0]) begin
        lost <= 1'b0;
      end
      if (bridge_write) begin
        lost_enable <= apb_pwdata[1];
      end
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync | (lost & lost_enable);
    end
  end

  // core side of the crossing
  localparam logic [2:0] CORE_IDLE = 3'd0;
  localparam logic [2:0] CORE_EXEC = 3'd1;
  localparam logic [2:0] CORE_READ = 3'd2;
  localparam logic [2:0] CORE_WAIT = 3'd3;
  localparam logic [2:0] CORE_DONE = 3'd4;

  logic [2:0]  core_state;
  logic        request_sync;
  logic        capture;
  logic        command_clk;
  logic        command_write;
  logic [9:0]  command_addr;
  logic [31:0] command_wdata;

  pic_sync #(
    .WIDTH (1),
    .RESET (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = (core_state == CORE_IDLE) & request_sync & ~core_block;

  pic_icg u_command_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= bus_write;
    command_addr <= bus_addr;
    command_wdata <= bus_wdata;
  end

  // command decode
  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CTRL = 4'h1;
  localparam logic [3:0] REG_COMMIT = 4'h2;
  localparam logic [3:0] REG_STATUS = 4'h3;
  localparam logic [3:0] REG_IRQ_EN = 4'h4;
  localparam logic [3:0] REG_COUNT = 4'h5;
  localparam logic [3:0] REG_SEQ = 4'h6;
  localparam logic [3:0] REG_BACKOFF = 4'h8;
  localparam logic [3:0] REG_STAGES = 4'h9;
  localparam logic [3:0] REG_DELAY = 4'hA;
  localparam logic [3:0] REG_SCALE = 4'hB;
  localparam logic [3:0] REG_ORDER_SEL = 4'hC;
  localparam logic [3:0] REG_LC_LO = 4'hD;
  localparam logic [3:0] REG_LC_HI = 4'hE;

  logic       execute;
  logic       command_table;
  logic       command_high;
  logic [7:0] command_entry;
  logic [3:0] command_reg;
  logic       shadowed;
  logic       bad_value;
  logic       refuse;
  logic       write_ok;
  logic       write_ctrl;
  logic       write_commit;
  logic       write_status;
  logic       write_irq_en;
  logic       write_shadow;
  logic       write_lc_lo;
  logic       write_lc_hi;
  logic       write_table_lo;
  logic       write_table_hi;
  logic       write_config;
  logic       commit_pending;
  logic [3:0] queue_count;

  always_comb begin
    execute = (core_state == CORE_EXEC) & ~core_block;
    command_table = command_addr[9];
    command_high = command_addr[0];
    command_entry = command_addr[8:1];
    command_reg = command_addr[3:0];
    shadowed = ~command_table && (command_reg >= REG_BACKOFF) && (command_reg <= REG_ORDER_SEL);

    bad_value = 1'b0;
    if (!command_table && command_reg == REG_BACKOFF) begin
      bad_value = (command_wdata[3:0] < 4'd4) || (command_wdata[3:0] > 4'd8);
    end
    if (!command_table && command_reg == REG_STAGES) begin
      bad_value = (command_wdata[1:0] == 2'd0) || (command_wdata[1:0] == 2'd3);
    end

    refuse = command_write & (bad_value
                              | (commit_pending & (command_table | shadowed | (command_reg == REG_COMMIT)))
                              | (command_table & command_high & (queue_count == 4'd8)));

    write_ok = execute & command_write & ~refuse;
    write_ctrl = write_ok & ~command_table & (command_reg == REG_CTRL);
    write_commit = write_ok & ~command_table & (command_reg == REG_COMMIT) & command_wdata[0];
    write_status = write_ok & ~command_table & (command_reg == REG_STATUS);
    write_irq_en = write_ok & ~command_table & (command_reg == REG_IRQ_EN);
    write_shadow = write_ok & shadowed;
    write_lc_lo = write_ok & ~command_table & (command_reg == REG_LC_LO);
    write_lc_hi = write_ok & ~command_table & (command_reg == REG_LC_HI);
    write_table_lo = write_ok & command_table & ~command_high;
    write_table_hi = write_ok & command_table & command_high;
    write_config = write_ctrl | write_irq_en | write_shadow;
  end

  // register file
  logic        config_clk;
  logic        ctrl_en;
  logic [5:0]  irq_enable;
  logic [3:0]  backoff_written;
  logic        stages_written;
  logic [11:0] delay_written;
  logic [4:0]  scale_written;
  logic        order_written;

  pic_icg u_config_gate (
    .clk         (clk),
    .enable      (write_config),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl_en <= 1'b0;
      irq_enable <= '0;
      backoff_written <= 4'd8;
      stages_written <= 1'b1;
      delay_written <= '0;
      scale_written <= '0;
      order_written <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_en <= command_wdata[0];
      end
      if (write_irq_en) begin
        irq_enable <= command_wdata[5:0];
      end
      if (write_shadow && command_reg == REG_BACKOFF) begin
        backoff_written <= command_wdata[3:0];
      end
      if (write_shadow && command_reg == REG_STAGES) begin
        stages_written <= command_wdata[1];
      end
      if (write_shadow && command_reg == REG_DELAY) begin
        delay_written <= command_wdata[11:0];
      end
      if (write_shadow && command_reg == REG_SCALE) begin
        scale_written <= command_wdata[4:0];
      end
      if (write_shadow && command_reg == REG_ORDER_SEL) begin
        order_written <= command_wdata[0];
      end
    end
  end

  assign cfg_en = ctrl_en;

  // long-code state
  logic        lc_lo_clk;
  logic        lc_hi_clk;
  logic [31:0] lc_low;
  logic [9:0]  lc_high;

  pic_icg u_lc_lo_gate (
    .clk         (clk),
    .enable      (write_lc_lo),
    .test_enable (scan_en),
    .gated_clk   (lc_lo_clk)
  );

  pic_icg u_lc_hi_gate (
    .clk         (clk),
    .enable      (write_lc_hi),
    .test_enable (scan_en),
    .gated_clk   (lc_hi_clk)
  );

  always_ff @(posedge lc_lo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lc_low <= '0;
    end else begin
      lc_low <= command_wdata;
    end
  end

  always_ff @(posedge lc_hi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lc_high <= '0;
    end else begin
      lc_high <= command_wdata[9:0];
    end
  end

  assign lc_value = {lc_high, lc_low};

  // staging register
  logic        staging_clk;
  logic [31:0] staging;
  logic        staging_valid;

  pic_icg u_staging_gate (
    .clk         (clk),
    .enable      (write_table_lo),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      staging <= '0;
    end else begin
      staging <= command_wdata;
    end
  end

  // table entry queue
  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_DRAIN = 2'd1;
  localparam logic [1:0] SLOT_DONE = 2'd2;

  logic [1:0]  slot_state;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [71:0] queue_slot [8];
  logic        dequeue;

  // the loop index is declared ahead of the loop because Icarus rejects it as an
  // unpacked-array index otherwise
  genvar i;
  for (i = 0; i < 8; i++) begin : g_queue
    logic        entry_clk;
    logic [71:0] entry;

    pic_icg u_entry_gate (
      .clk         (clk),
      .enable      (write_table_hi & (queue_tail == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {command_entry, command_wdata, staging};
    end

    assign queue_slot[i] = entry;
  end

  assign dequeue = (slot_state == SLOT_DRAIN) & (queue_count != 4'd0) & ~core_block;
  assign ctx_wr_req = dequeue;
  assign ctx_wr_addr = queue_slot[queue_head][71:64];
  assign ctx_wr_data = queue_slot[queue_head][63:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      staging_valid <= 1'b0;
    end else begin
      if (write_table_hi) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (dequeue) begin
        queue_head <= queue_head + 3'd1;
      end
      if (write_table_hi && !dequeue) begin
        queue_count <= queue_count + 4'd1;
      end else if (dequeue && !write_table_hi) begin
        queue_count <= queue_count - 4'd1;
      end
      if (write_table_lo) begin
        staging_valid <= 1'b1;
      end else if (write_table_hi) begin
        staging_valid <= 1'b0;
      end
    end
  end

  // commit slot
  logic        slot_open;
  logic        step_only;
  logic        commit_apply;
  logic        shadow_dirty;

  always_comb begin
    slot_open = (slot_state == SLOT_IDLE) & commit_grant & ~core_block;
    step_only = slot_open & ~commit_pending;
    commit_apply = (slot_state == SLOT_DRAIN) & (queue_count == 4'd0) & ~core_block;
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_state <= SLOT_IDLE;
      commit_ack <= 1'b0;
      commit_pending <= 1'b0;
      shadow_dirty <= 1'b0;
    end else begin
      commit_ack <= step_only | commit_apply;
      case (slot_state)
        SLOT_IDLE: begin
          if (slot_open && commit_pending) begin
            slot_state <= SLOT_DRAIN;
          end else if (step_only) begin
            slot_state <= SLOT_DONE;
          end
        end
        SLOT_DRAIN: begin
          if (commit_apply) begin
            slot_state <= SLOT_DONE;
          end
        end
        default: begin
          if (!commit_grant) begin
            slot_state <= SLOT_IDLE;
          end
        end
      endcase
      if (write_commit) begin
        commit_pending <= 1'b1;
      end else if (commit_apply) begin
        commit_pending <= 1'b0;
      end
      if (write_shadow) begin
        shadow_dirty <= 1'b1;
      end else if (commit_apply) begin
        shadow_dirty <= 1'b0;
      end
    end
  end

  assign commit_req = commit_pending;

  // active settings and the window delay step
  // Lowering D is limited to 8 half-chips per slot so that the next window
  // start is never already behind the ring when the slot ends. Between a
  // realignment and the event of its window k0, D is lowered no further
  // than the multiple of 512 that k0 was chosen from.
  logic        active_clk;
  logic [11:0] delay_target;
  logic [11:0] delay_goal;
  logic [11:0] delay_gap;
  logic [11:0] delay_step;
  logic [11:0] delay_floor;
  logic [11:0] delay_next;

  always_comb begin
    delay_goal = commit_apply ? delay_written : delay_target;
    delay_gap = cfg_delay - delay_goal;
    delay_floor = {cfg_delay[11:9], 9'd0};
    if (delay_goal >= cfg_delay) begin
      delay_step = delay_goal;
    end else if (delay_gap > 12'd8) begin
      delay_step = cfg_delay - 12'd8;
    end else begin
      delay_step = delay_goal;
    end
    if (delay_hold && (delay_step < delay_floor)) begin
      delay_next = delay_floor;
    end else begin
      delay_next = delay_step;
    end
  end

  pic_icg u_active_gate (
    .clk         (clk),
    .enable      (step_only | commit_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_backoff <= 4'd8;
      cfg_stages <= 1'b1;
      cfg_scale <= '0;
      cfg_order_sel <= 1'b0;
      delay_target <= '0;
      cfg_delay <= '0;
    end else begin
      if (commit_apply) begin
        cfg_backoff <= backoff_written;
        cfg_stages <= stages_written;
        cfg_scale <= scale_written;
        cfg_order_sel <= order_written;
        delay_target <= delay_written;
      end
      cfg_delay <= delay_next;
    end
  end

  // status and counters
  logic        status_clk;
  logic [5:0]  status_events;
  logic [5:0]  status;
  logic [15:0] overrun_count;
  logic [15:0] drop_count;

  assign status_events = {commit_apply, ev_lc_applied, ev_realign, ev_range, ev_dropped, ev_overrun};

  pic_icg u_status_gate (
    .clk         (clk),
    .enable      (write_status | (|status_events)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
      overrun_count <= '0;
      drop_count <= '0;
    end else begin
      if (write_status) begin
        status <= (status & ~command_wdata[5:0]) | status_events;
      end else begin
        status <= status | status_events;
      end
      if (ev_overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (ev_dropped && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // The dirty level stops following the register file one cycle after
  // core_block rises, once the last access allowed to finish has landed.
  logic block_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_irq <= 1'b0;
      lc_arm <= 1'b0;
      block_seen <= 1'b0;
      core_dirty <= 1'b0;
    end else begin
      core_irq <= |(status & irq_enable);
      lc_arm <= write_lc_hi;
      block_seen <= core_block;
      if (!block_seen) begin
        core_dirty <= (queue_count != 4'd0) | shadow_dirty | staging_valid | commit_pending;
      end
    end
  end

  // read data
  logic [31:0] register_read;

  always_comb begin
    case (command_reg)
      REG_ID: register_read = {ID_BASE, id_revision};
      REG_CTRL: register_read = {31'd0, ctrl_en};
      REG_COMMIT: register_read = {31'd0, commit_pending};
      REG_STATUS: register_read = {26'd0, status};
      REG_IRQ_EN: register_read = {26'd0, irq_enable};
      REG_COUNT: register_read = {drop_count, overrun_count};
      REG_SEQ: register_read = {4'd0, cfg_delay, 4'd0, seq_pn_known, seq_phase, seq_k};
      REG_BACKOFF: register_read = {28'd0, backoff_written};
      REG_STAGES: register_read = {30'd0, stages_written, ~stages_written};
      REG_DELAY: register_read = {20'd0, delay_written};
      REG_SCALE: register_read = {27'd0, scale_written};
      REG_ORDER_SEL: register_read = {31'd0, order_written};
      REG_LC_LO: register_read = lc_low;
      REG_LC_HI: register_read = {lc_armed, 21'd0, lc_high};
      default: register_read = '0;
    endcase
  end

  // response
  logic        table_read;
  logic        respond_now;
  logic        respond_table;
  logic        response_clk;

  always_comb begin
    table_read = command_table & ~command_write;
    respond_now = execute & ~table_read;
    respond_table = (core_state == CORE_WAIT) & ctx_rd_valid & ~core_block;
  end

  pic_icg u_response_gate (
    .clk         (clk),
    .enable      (respond_now | respond_table),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (respond_table) begin
      core_rdata <= command_high ? ctx_rd_data[63:32] : ctx_rd_data[31:0];
      core_err <= 1'b0;
    end else begin
      core_rdata <= command_write ? 32'd0 : register_read;
      core_err <= refuse;
    end
  end

  assign ctx_rd_req = core_state == CORE_READ;
  assign ctx_rd_addr = command_entry;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      core_ack <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (capture) begin
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (execute && table_read) begin
            core_state <= CORE_READ;
          end else if (execute) begin
            core_state <= CORE_DONE;
            core_ack <= 1'b1;
          end
        end
        CORE_READ: begin
          if (ctx_rd_gnt) begin
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (respond_table) begin
            core_state <= CORE_DONE;
            core_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            core_state <= CORE_IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
