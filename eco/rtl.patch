--- a/rtl/pic_apb.sv
+++ b/rtl/pic_apb.sv
@@ -50,7 +50,7 @@
   input  logic        lc_armed
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5049_4331;
+  localparam logic [31:0] ID_VALUE = 32'h5049_4332;
 
   // apb reset
   logic apb_reset_sync;
--- a/rtl/pic_out.sv
+++ b/rtl/pic_out.sv
@@ -5,6 +5,9 @@
   input  logic        core_block,
   input  logic        rec_valid,
   input  logic [63:0] rec_data,
+  input  logic        win_running,
+  input  logic        win_cut,
+  input  logic        win_discard,
   output logic        soft_valid,
   output logic [63:0] soft_data,
   input  logic        soft_ready,
@@ -25,11 +28,14 @@
   logic       push;
   logic       load;
   logic       valid_next;
+  logic [2:0] head_next;
+  logic [2:0] tail_next;
+  logic [2:0] count_next;
 
   always_comb begin
     full = soft_valid & (count == 3'(SLOTS));
     refill = ~soft_valid | soft_ready;
-    accept = rec_valid & ~full & ~core_block;
+    accept = rec_valid & ~full & ~core_block & ~win_discard;
     from_queue = refill & (count != 3'd0) & ~core_block;
     bypass = refill & (count == 3'd0) & accept;
     push = accept & ~bypass;
@@ -37,6 +43,43 @@
     valid_next = ~core_block & (load | (soft_valid & ~soft_ready));
   end
 
+  // records queued ahead of the running window
+  logic [3:0] older;
+  logic       older_sent;
+  logic [3:0] older_left;
+  logic [2:0] kept_slots;
+  logic [3:0] cut_tail;
+
+  assign older_sent = soft_valid & soft_ready & (older != 4'd0);
+  assign older_left = older - {3'd0, older_sent};
+  assign kept_slots = (older_left == 4'd0) ? 3'd0 : 3'(older_left - 4'd1);
+  assign cut_tail = 4'(head_next) + 4'(kept_slots);
+
+  // at a realignment the running window's records leave the queue, and the
+  // older records keep their places at its head
+  always_comb begin
+    head_next = head;
+    if (from_queue) begin
+      head_next = (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
+    end
+
+    tail_next = tail;
+    if (win_cut) begin
+      tail_next = (cut_tail >= 4'(SLOTS)) ? 3'(cut_tail - 4'(SLOTS)) : cut_tail[2:0];
+    end else if (push) begin
+      tail_next = (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;
+    end
+
+    count_next = count;
+    if (win_cut) begin
+      count_next = kept_slots;
+    end else if (push && !from_queue) begin
+      count_next = count + 3'd1;
+    end else if (from_queue && !push) begin
+      count_next = count - 3'd1;
+    end
+  end
+
   // record slots
   logic [63:0] slot [SLOTS];
 
@@ -87,20 +130,18 @@
       head <= '0;
       tail <= '0;
       count <= '0;
+      older <= '0;
       ev_dropped <= 1'b0;
     end else begin
-      soft_valid <= valid_next;
-      ev_dropped <= rec_valid & full & ~core_block;
-      if (push) begin
-        tail <= (tail == 3'(SLOTS - 1)) ? 3'd0 : tail + 3'd1;
-      end
-      if (from_queue) begin
-        head <= (head == 3'(SLOTS - 1)) ? 3'd0 : head + 3'd1;
-      end
-      if (push && !from_queue) begin
-        count <= count + 3'd1;
-      end else if (from_queue && !push) begin
-        count <= count - 3'd1;
+      soft_valid <= valid_next & ~(win_cut & (older_left == 4'd0));
+      ev_dropped <= rec_valid & full & ~core_block & ~win_discard;
+      head <= head_next;
+      tail <= tail_next;
+      count <= count_next;
+      if (win_running) begin
+        older <= older_left;
+      end else begin
+        older <= 4'(count_next) + 4'(valid_next);
       end
     end
   end
--- a/rtl/pic_ring.sv
+++ b/rtl/pic_ring.sv
@@ -20,6 +20,7 @@
   input  logic [1:0]            rmw_wr_req,
   input  logic [1:0][9:0]       rmw_wr_word,
   input  logic [1:0][63:0]      rmw_wr_data,
+  input  logic                  rmw_wr_block,
   output logic [17:0]           ring_written_n
 );
 
@@ -158,7 +159,10 @@
       // pin flops take no asynchronous reset, so a reset never cuts an access
       always_ff @(posedge clk) begin
         pin_en[a][p] <= access && !core_block;
-        pin_we[a][p] <= write && !core_block;
+
+        // a blocked write-back keeps its cycle as a read that nobody captures,
+        // so ingest waits exactly as it would for the write
+        pin_we[a][p] <= write && !core_block && !(rmw_write && rmw_wr_block);
         read_pin[a][p] <= access && !write && !core_block;
         read_access[a][p] <= read_pin[a][p];
       end
--- a/rtl/pic_seq.sv
+++ b/rtl/pic_seq.sv
@@ -57,7 +57,10 @@
   output logic                  gate_lane,
   output logic                  gate_fht,
   output logic                  gate_detect,
-  output logic                  gate_cancel
+  output logic                  gate_cancel,
+  output logic                  win_running,
+  output logic                  win_cut,
+  output logic                  win_discard
 );
 
   typedef enum logic [2:0] {
@@ -95,6 +98,14 @@
   assign restart = (pn_known && !numbering) || pn_realign;
   assign running = (phase != IDLE) && (phase != SLOT);
 
+  // a realignment overtakes the running window, which then sends no record
+  // and writes no ring word until its last drain ends
+  logic discard;
+
+  assign win_running = running;
+  assign win_cut = running && pn_realign;
+  assign win_discard = win_cut || (running && discard);
+
   // an event that lands in a commit slot, or in the cycle that opens one,
   // waits for the slot to close
   assign fire = numbering && !behind && !restart && (phase != SLOT)
@@ -111,7 +122,9 @@
       evt_init <= 1'b0;
       ev_overrun <= 1'b0;
       win_k <= '0;
+      discard <= 1'b0;
     end else begin
+      discard <= win_discard;
       evt <= fire;
       evt_start <= start;
       evt_init <= restart;
--- a/rtl/pic_top.sv
+++ b/rtl/pic_top.sv
@@ -113,6 +113,9 @@
   logic [1:0][9:0]       rmw_wr_word;
   logic [1:0][63:0]      rmw_wr_data;
   logic [17:0]           ring_written_n;
+  logic                  win_running;
+  logic                  win_cut;
+  logic                  win_discard;
 
   pic_ring u_ring (
     .clk            (clk),
@@ -134,6 +137,7 @@
     .rmw_rd_valid   (rmw_rd_valid),
     .rmw_rd_data    (rmw_rd_data),
     .rmw_wr_req     (rmw_wr_req),
+    .rmw_wr_block   (win_discard),
     .rmw_wr_word    (rmw_wr_word),
     .rmw_wr_data    (rmw_wr_data),
     .ring_written_n (ring_written_n)
@@ -270,7 +274,10 @@
     .gate_lane              (gate_lane),
     .gate_fht               (gate_fht),
     .gate_detect            (gate_detect),
-    .gate_cancel            (gate_cancel)
+    .gate_cancel            (gate_cancel),
+    .win_running            (win_running),
+    .win_cut                (win_cut),
+    .win_discard            (win_discard)
   );
 
   pic_pnref u_pnref (
@@ -469,6 +476,9 @@
     .core_block             (core_block),
     .rec_valid              (rec_valid),
     .rec_data               (rec_data),
+    .win_running            (win_running),
+    .win_cut                (win_cut),
+    .win_discard            (win_discard),
     .soft_valid             (soft_valid),
     .soft_data              (soft_data),
     .soft_ready             (soft_ready),
