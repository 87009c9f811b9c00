diff -ruN a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -2,7 +2,8 @@
 
 BENCH_DIR := $(BUILD)/bench
 BENCH_BIN := $(BENCH_DIR)/obj/Vpic_tb
-BENCH_RUNS := workload users10 idle stage1 backoff apb core_reset apb_reset backpressure pnroll table_update overrun
+BENCH_RUNS := workload users10 idle stage1 backoff apb core_reset apb_reset backpressure pnroll table_update overrun \
+	realign_queue realign_stall realign_next realign_slot realign_drop
 BENCH_PERIOD_NS := 8.138
 BENCH_THREADS := 4
 TEST ?=
diff -ruN a/tb/pic_tb.sv b/tb/pic_tb.sv
--- a/tb/pic_tb.sv
+++ b/tb/pic_tb.sv
@@ -15,8 +15,10 @@
   localparam int MAX_APB = 4096;
   localparam int MAX_CONTROL = 64;
   localparam int MAX_RECORDS = 2048;
+  localparam int MAX_CUTS = 8;
   localparam int APB_WORDS = 6;
   localparam int CONTROL_WORDS = 3;
+  localparam int CUT_WORDS = 6;
   localparam int SAMPLE_SPACING = 50;
   localparam int POLL_LIMIT = 200000;
   localparam int TIMED_LIMIT = 500;
@@ -40,6 +42,16 @@
   localparam int FLAG_SAME = 4;
   localparam int FLAG_FIRST_IF_ANY = 5;
 
+  // what a run must show at a cut
+  localparam int CUT_HELD = 0;
+  localparam int CUT_SOME_SENT = 1;
+  localparam int CUT_NONE_SENT = 2;
+  localparam int CUT_OLDER_AFTER = 3;
+
+  // A realignment taken at edge c cuts the running window at edge c + 2, so its records may be
+  // transferred up to that edge and never from edge c + 3 on.
+  localparam int CUT_EDGES = 3;
+
   // control kinds
   localparam int CONTROL_RESET = 0;
   localparam int CONTROL_APB_RESET = 1;
@@ -106,6 +118,7 @@
   logic [31:0] control_words [MAX_CONTROL * CONTROL_WORDS];
   logic [63:0] expected [MAX_RECORDS];
   logic [31:0] figure_words [MAX_RECORDS * 2];
+  logic [31:0] cut_words [MAX_CUTS * CUT_WORDS];
 
   int    sample0;
   int    sample_count;
@@ -115,6 +128,7 @@
   int    end_cycle;
   bit    print_figures;
   int    drop_count;
+  int    cut_count = 0;
   string test_name;
   string case_dir;
   real   period_ns = 8.138;
@@ -125,6 +139,7 @@
   int edge_count = -1;
   int errors = 0;
   int records_seen = 0;
+  int records_skipped = 0;
   int apb_line = 0;
   bit apb_done = 1'b0;
   int window_cycles = 0;
@@ -171,6 +186,28 @@
     forever #1000;
   endtask
 
+  // cut windows
+  int          cut_first [MAX_CUTS];
+  int          cut_records [MAX_CUTS];
+  int          cut_cycle [MAX_CUTS];
+  logic [8:0]  cut_symbol [MAX_CUTS];
+  int          cut_made [MAX_CUTS];
+  logic [31:0] cut_checks [MAX_CUTS];
+  logic        cut_stage [MAX_CUTS];
+  logic [63:0] cut_users [MAX_CUTS];
+  int          cut_sent [MAX_CUTS];
+  bit          cut_held [MAX_CUTS];
+  int          cut_older_after [MAX_CUTS];
+  bit          cut_late [MAX_CUTS];
+
+  function automatic bit cut_record(int cut, logic [63:0] record);
+    return record[56:48] == cut_symbol[cut] && record[63] == cut_stage[cut] && cut_users[cut][record[62:57]];
+  endfunction
+
+  function automatic bit in_cut_group(int cut, int record);
+    return record >= cut_first[cut] && record < cut_first[cut] + cut_records[cut];
+  endfunction
+
   // vector files
   function automatic bit file_exists(string path);
     int handle;
@@ -226,12 +263,52 @@
       $readmemh({case_dir, "/figures.hex"}, figure_words, 0, record_count * 2 - 1);
     end
 
+    if (file_exists({case_dir, "/cut.hex"})) begin
+      load_cuts();
+    end
+
     $display("test=%s: %0d samples from cycle %0d, %0d apb lines, %0d control lines", test_name, sample_count,
              sample0, apb_count, control_count);
     $display("test=%s: %0d records, %0d more dropped by the design, end at cycle %0d", test_name, record_count,
              drop_count, end_cycle);
   endtask
 
+  // A line with a record count of 0 ends the list.
+  task automatic load_cuts();
+    foreach (cut_words[i]) cut_words[i] = '0;
+    $readmemh({case_dir, "/cut.hex"}, cut_words);
+    while (cut_count < MAX_CUTS && cut_words[cut_count * CUT_WORDS + 1] != 0) begin
+      cut_first[cut_count] = int'(cut_words[cut_count * CUT_WORDS]);
+      cut_records[cut_count] = int'(cut_words[cut_count * CUT_WORDS + 1]);
+      cut_cycle[cut_count] = int'(cut_words[cut_count * CUT_WORDS + 2]);
+      cut_symbol[cut_count] = cut_words[cut_count * CUT_WORDS + 3][8:0];
+      cut_made[cut_count] = int'(cut_words[cut_count * CUT_WORDS + 4]);
+      cut_checks[cut_count] = cut_words[cut_count * CUT_WORDS + 5];
+      if (cut_first[cut_count] + cut_records[cut_count] > record_count
+          || (cut_count > 0 && cut_first[cut_count] < cut_first[cut_count - 1] + cut_records[cut_count - 1])) begin
+        stop_run($sformatf("cut.hex line %0d: records %0d to %0d out of order or beyond the %0d expected", cut_count,
+                           cut_first[cut_count], cut_first[cut_count] + cut_records[cut_count] - 1, record_count));
+      end
+      cut_stage[cut_count] = expected[cut_first[cut_count]][63];
+      cut_users[cut_count] = '0;
+      for (int i = cut_first[cut_count]; i < cut_first[cut_count] + cut_records[cut_count]; i++) begin
+        cut_users[cut_count][expected[i][62:57]] = 1'b1;
+      end
+      cut_sent[cut_count] = 0;
+      cut_held[cut_count] = 1'b0;
+      cut_older_after[cut_count] = 0;
+      cut_late[cut_count] = 1'b0;
+      cut_count++;
+    end
+    if (cut_count == 0) begin
+      stop_run("cut.hex holds no cut");
+    end
+    for (int cut = 0; cut < cut_count; cut++) begin
+      $display("test=%s: window %0d cut at cycle %0d, records %0d to %0d", test_name, cut_symbol[cut],
+               cut_cycle[cut] + 2, cut_first[cut], cut_first[cut] + cut_records[cut] - 1);
+    end
+  endtask
+
   // plusargs and vectors
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -320,10 +397,27 @@
     end
   endtask
 
+  // Once a cut has passed, the expected records of its window are skipped.
+  task automatic skip_cut_records(int at);
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (at >= cut_cycle[cut] + CUT_EDGES && in_cut_group(cut, records_seen)) begin
+        records_skipped += cut_first[cut] + cut_records[cut] - records_seen;
+        records_seen = cut_first[cut] + cut_records[cut];
+      end
+    end
+  endtask
+
   task automatic check_record(int at);
     logic [63:0] want;
     int window_span;
     int latency_span;
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (at >= cut_cycle[cut] + CUT_EDGES && cut_record(cut, soft_data)) begin
+        bench_error($sformatf("record of window %0d transferred after its cut at cycle %0d: %s", cut_symbol[cut],
+                              cut_cycle[cut] + 2, record_text(soft_data)));
+        return;
+      end
+    end
     if (records_seen >= record_count) begin
       bench_error($sformatf("extra record %0d: got %s", records_seen, record_text(soft_data)));
       records_seen++;
@@ -344,9 +438,46 @@
       latency_cycles = latency_span;
       worst_latency_record = records_seen;
     end
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (in_cut_group(cut, records_seen)) begin
+        cut_sent[cut]++;
+      end else if (records_seen < cut_first[cut] && at >= cut_cycle[cut] + CUT_EDGES) begin
+        cut_older_after[cut]++;
+      end
+    end
     records_seen++;
   endtask
 
+  // the port at the cut and after it
+  task automatic watch_cuts(int at);
+    int waiting;
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (at == cut_cycle[cut] + 2 && soft_valid === 1'b1 && !soft_ready && cut_record(cut, soft_data)) begin
+        cut_held[cut] = 1'b1;
+      end
+      if (at == cut_cycle[cut] + CUT_EDGES) begin
+        waiting = cut_made[cut] - cut_sent[cut];
+        if (waiting < 0) waiting = 0;
+        if (waiting == 0 && cut_held[cut]) waiting = 1;
+        $display("test=%s: cut of window %0d at cycle %0d, %0d of its %0d records transferred, %0d or more waiting",
+                 test_name, cut_symbol[cut], at - 1, cut_sent[cut], cut_records[cut], waiting);
+      end
+      if (at >= cut_cycle[cut] + CUT_EDGES && !cut_late[cut] && soft_valid === 1'b1 && cut_record(cut, soft_data)) begin
+        cut_late[cut] = 1'b1;
+        bench_error($sformatf("soft_valid with a record of window %0d after its cut at cycle %0d: %s", cut_symbol[cut],
+                              cut_cycle[cut] + 2, record_text(soft_data)));
+      end
+    end
+  endtask
+
+  // the cut falls at edge c + 2 with soft_ready low, and soft_valid may fall after it
+  function automatic bit cut_withdraws(int at, logic [63:0] record);
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (at == cut_cycle[cut] + CUT_EDGES && cut_record(cut, record)) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   initial begin
     wait (loaded);
     apply_control(0);
@@ -398,7 +529,12 @@
       if (soft_valid === 1'b1 && rst_low_edges > VALID_BLOCK_EDGES) begin
         bench_error($sformatf("soft_valid while rst_n has been low for %0d edges", rst_low_edges));
       end
-      if (last_valid && !last_ready && rst_recent == 0) begin
+      skip_cut_records(cycle);
+      if (reset_acted) begin
+        watch_cuts(cycle);
+      end
+      if (last_valid && !last_ready && rst_recent == 0
+          && !(soft_valid === 1'b0 && cut_withdraws(cycle, last_data))) begin
         if (soft_valid !== 1'b1) begin
           bench_error($sformatf("soft_valid dropped without a handshake, record %016h", last_data));
         end else if (soft_data !== last_data) begin
@@ -629,6 +765,28 @@
 
   // end of run
   task automatic end_checks();
+    for (int cut = 0; cut < cut_count; cut++) begin
+      if (edge_count + 1 < cut_cycle[cut] + CUT_EDGES) begin
+        bench_error($sformatf("run ends before the cut of window %0d at cycle %0d", cut_symbol[cut],
+                              cut_cycle[cut] + 2));
+      end
+      if (cut_checks[cut][CUT_HELD] && !cut_held[cut]) begin
+        bench_error($sformatf("no record of window %0d held on soft_data at its cut, so the run misses its case",
+                              cut_symbol[cut]));
+      end
+      if (cut_checks[cut][CUT_SOME_SENT] && cut_sent[cut] == 0) begin
+        bench_error($sformatf("no record of window %0d transferred before its cut, so the run misses its case",
+                              cut_symbol[cut]));
+      end
+      if (cut_checks[cut][CUT_NONE_SENT] && cut_sent[cut] != 0) begin
+        bench_error($sformatf("%0d records of window %0d transferred before its cut, so the run misses its case",
+                              cut_sent[cut], cut_symbol[cut]));
+      end
+      if (cut_checks[cut][CUT_OLDER_AFTER] && cut_older_after[cut] == 0) begin
+        bench_error($sformatf("no record of an earlier window transferred after the cut of window %0d",
+                              cut_symbol[cut]));
+      end
+    end
     if (!apb_done) begin
       bench_error($sformatf("watchdog: end cycle %0d reached with apb line %0d of %0d unfinished",
                             end_cycle, apb_line, apb_count));
@@ -652,8 +810,11 @@
                               worst_latency_record));
       end
     end
-    $display("test=%s: %0d records checked, %0d apb lines, end at cycle %0d", test_name, records_seen,
-             apb_line, edge_count + 1);
+    $display("test=%s: %0d records checked, %0d apb lines, end at cycle %0d", test_name,
+             records_seen - records_skipped, apb_line, edge_count + 1);
+    if (cut_count > 0) begin
+      $display("test=%s: %0d records of cut windows skipped", test_name, records_skipped);
+    end
     finish_run();
   endtask
 
