diff -ruN a/tb/tree_scorer_tb.sv b/tb/tree_scorer_tb.sv
--- a/tb/tree_scorer_tb.sv	2026-12-26 10:36:06.479094669 +0000
+++ b/tb/tree_scorer_tb.sv	2026-12-26 10:36:06.482464478 +0000
@@ -3,7 +3,9 @@
 module tree_scorer_tb;
 
   localparam int TREE_SLOTS = 128;
-  localparam int MAX_TREES = 64;
+  // the large-model derivative stores 128 trees, 64 in each of two banks
+  localparam int MAX_TREES = 128;
+  localparam int STORE_BANK_TREES = MAX_TREES / 2;
   localparam int RECORDS = MAX_TREES * TREE_SLOTS;
   localparam int MAX_ERRORS = 20;
   localparam int JOB_START_GRACE = 4;
@@ -515,7 +517,7 @@
       load_double_first = 0;
       load_double_rest = 0;
     end
-    if (load_beats < 2048) begin
+    if (load_beats < 32 * MAX_TREES) begin
       for (int b = 0; b < 4; b++) begin
         record = s_model_tdata[32 * b +: 32];
         record_index = 4 * load_beats + b;
@@ -538,12 +540,13 @@
       inject_armed = 1'b0;
     end
     load_beats++;
+    // beats after the 4,096th are dropped until s_model_tlast, and the count is then 128
     if (s_model_tlast) begin
       loading = 1'b0;
       model_valid = 1'b1;
-      model_trees = load_beats > 2048 ? 64 : (load_beats + 31) / 32;
-      model_partial = load_beats < 2048 && load_beats % 32 != 0;
-      if (load_beats % 32 != 0 || load_beats > 2048) model_format_seen = 1'b1;
+      model_trees = load_beats > 32 * MAX_TREES ? MAX_TREES : (load_beats + 31) / 32;
+      model_partial = load_beats < 32 * MAX_TREES && load_beats % 32 != 0;
+      if (load_beats % 32 != 0 || load_beats > 32 * MAX_TREES) model_format_seen = 1'b1;
       if (model_partial)
         for (int index = 4 * load_beats; index < model_trees * TREE_SLOTS; index++) load_image[index] = 'x;
       for (int index = 0; index < model_trees * TREE_SLOTS; index++) model_image[index] = load_image[index];
@@ -814,10 +817,12 @@
   function automatic void check_fixed(logic [11:0] address, logic [31:0] value);
     case (address & 12'hffc)
       ADDR_ID: expect_word("ID", value, 32'h5547_5453);
-      ADDR_CONFIG: if (lanes != 0) expect_word("CONFIG", value, {17'd0, 7'd64, 4'd4, 4'(lanes)});
+      // the derivative gives its 128 trees in CONFIG bits 15:8, one bit wider than release 1.5
+      ADDR_CONFIG: if (lanes != 0) expect_word("CONFIG", value, {16'd0, 8'(MAX_TREES), 4'd4, 4'(lanes)});
       ADDR_STATUS: if ((value & 32'hffff_c0f8) != 0) fail($sformatf("STATUS has undefined bits set: 0x%08h", value));
       ADDR_CONTROL: expect_word("CONTROL", value, '0);
-      ADDR_TREES: if (value[31:7] != 0) fail($sformatf("TREES has undefined bits set: 0x%08h", value));
+      // and the tree count of up to 128 in TREES bits 7:0
+      ADDR_TREES: if (value[31:8] != 0) fail($sformatf("TREES has undefined bits set: 0x%08h", value));
       ADDR_BASE_SCORE: expect_word("BASE_SCORE", value, base_score);
       ADDR_ECC_INJECT, ADDR_NEXT_TAG, ADDR_PASS_COUNT, ADDR_SCORE_COUNT, ADDR_STALL_COUNT: ;
       ADDR_ECC_CORRECTED, ADDR_ECC_DETECTED, ADDR_BOUND_COUNT:
@@ -863,8 +868,9 @@
   task automatic read_config();
     logic [31:0] value;
     reg_read(ADDR_CONFIG, value);
-    if (value[7:4] != 4 || value[14:8] != 64 || value[31:15] != 0 || value[3:0] < 6 || value[3:0] > 10) begin
-      fail($sformatf("CONFIG is 0x%08h, expected 4 clusters, 64 trees and 6 to 10 lanes", value));
+    // CONFIG bits 15:8 hold the derivative's 128 trees
+    if (value[7:4] != 4 || value[15:8] != MAX_TREES || value[31:16] != 0 || value[3:0] < 6 || value[3:0] > 10) begin
+      fail($sformatf("CONFIG is 0x%08h, expected 4 clusters, %0d trees and 6 to 10 lanes", value, MAX_TREES));
       lanes = 8;
     end else begin
       lanes = value[3:0];
@@ -1070,11 +1076,13 @@
         tx_image[base + 4 * i + k] = internal_record(below(2), below(256), 255, 4 * i + 4 + k, 4 * i + 4 + k);
   endfunction
 
-  // beats first to first + count - 1 of a model of total beats
+  // Beats first to first + count - 1 of a model of total beats. Beats past the tree limit carry
+  // random leaves, so that one stored in place of a dropped beat changes a score.
   function automatic void queue_model_beats(int first, int count, int total);
     model_beat_t beat;
     for (int k = first; k < first + count; k++) begin
-      for (int b = 0; b < 4; b++) beat.data[32 * b +: 32] = tx_image[(4 * k + b) % RECORDS];
+      for (int b = 0; b < 4; b++)
+        beat.data[32 * b +: 32] = k < 32 * MAX_TREES ? tx_image[4 * k + b] : leaf_record(leaf_value(0));
       beat.last = k == total - 1;
       model_q.push_back(beat);
     end
@@ -1311,7 +1319,7 @@
 
   function automatic bit busy(int which, int target);
     case (which)
-      0: return loading && load_beats >= target;
+      0, 5: return loading && load_beats >= target;
       1: return beat_in_doc > 0 && below(4) == 0;
       2: return m_score_tvalid && transfers_counted != 0 && stalls_counted != 0 && below(3) == 0;
       3: return reg_pending && below(2) == 0;
@@ -1319,14 +1327,15 @@
     endcase
   endfunction
 
-  // one reset while the chosen interfaces are busy: 0 model, 1 feature, 2 score, 3 register, 4 all
+  // one reset while the chosen interfaces are busy: 0 model, 1 feature, 2 score, 3 register, 4 all,
+  // 5 a model load in bank 1
   task automatic reset_case(int which);
     logic [31:0] value;
     bit done;
     int trees;
     int guard;
     int target;
-    trees = between(4, 12);
+    trees = which == 5 ? between(STORE_BANK_TREES + 1, MAX_TREES) : between(4, 12);
     make_model(trees, between(3, 6), 0);
     load_model(trees);
     traffic_on = 1'b1;
@@ -1336,12 +1345,12 @@
     wait_cycles(between(50, 1500));
     target = 0;
     case (which)
-      0: begin
+      0, 5: begin
         stop_traffic();
         make_model(trees, 4, 0);
         model_gap_pct = 30;
         push_model(trees);
-        target = between(1, 32 * trees - 2);
+        target = which == 5 ? between(32 * STORE_BANK_TREES, 32 * trees - 2) : between(1, 32 * trees - 2);
       end
       4: begin
         stop_traffic();
@@ -1410,6 +1419,7 @@
     expect_register("PASS_COUNT after reset", ADDR_PASS_COUNT, '0);
     expect_register("SCORE_COUNT after reset", ADDR_SCORE_COUNT, '0);
     expect_register("STALL_COUNT after reset", ADDR_STALL_COUNT, '0);
+    if (which == 5) expect_register("TREES after a reset in a load of bank 1", ADDR_TREES, '0);
     reg_read(ADDR_STATUS, value);
     if (value[ERROR:ECC_DOUBLE] != 0) fail($sformatf("STATUS after reset is 0x%08h, sticky bits set", value));
     score_stall_pct = 20;
@@ -1418,7 +1428,7 @@
   endtask
 
   task automatic test_reset();
-    for (int which = 0; which < 5; which++) begin
+    for (int which = 0; which < 6; which++) begin
       reset_case(which);
       $display("reset case %0d done at cycle %0d", which, cycle);
     end
@@ -1596,6 +1606,8 @@
   endtask
 
   task automatic test_ecc();
+    int first;
+    int last;
     make_model(8, 6, 0);
 
     // single errors in a data bit of tree 2 and a check bit of tree 5, set while the load is paused
@@ -1667,8 +1679,48 @@
     wait_model_sent();
     push_job(3 * pass_capacity);
     wait_idle();
+    clear_counters();
+
+    // single errors in bank 1: a data bit of its first tree and a check bit of the last
+    first = 32 * STORE_BANK_TREES + 3;
+    last = 32 * MAX_TREES - 2;
+    make_model(MAX_TREES, 6, 0);
+    push_model_beats(0, first, 32 * MAX_TREES);
+    wait_model_sent();
+    inject(inject_code(0, 9, -1));
+    push_model_beats(first, last - first, 32 * MAX_TREES);
+    wait_model_sent();
+    inject(inject_code(3, 36, -1));
+    push_model_beats(last, 2, 32 * MAX_TREES);
+    wait_model_sent();
+    push_job(pass_capacity + lanes + 1);
+    wait_idle();
+    expect_register("ECC_CORRECTED after two passes over bank 1", ADDR_ECC_CORRECTED, 4);
+    clear_counters();
+
+    // a double error in two leaf value bits of the one tree in bank 1, used as read, then a model
+    // of one bank, which must not see it
+    first = 32 * STORE_BANK_TREES + 20;
+    make_model(STORE_BANK_TREES + 1, 6, 0);
+    push_model_beats(0, first, 32 * STORE_BANK_TREES + 32);
+    wait_model_sent();
+    inject(inject_code(2, 4, 13));
+    push_model_beats(first, 12, 32 * STORE_BANK_TREES + 32);
+    wait_model_sent();
+    push_job(pass_capacity + 3);
+    wait_idle();
+    expect_register("ECC_DETECTED after two passes over bank 1", ADDR_ECC_DETECTED, 2);
+    clear_status(32'h1 << ECC_DOUBLE);
+    clear_counters();
+    make_model(STORE_BANK_TREES, 6, 0);
+    load_model(STORE_BANK_TREES);
+    push_job(pass_capacity + 3);
+    wait_idle();
+    expect_register("ECC_DETECTED after a model of bank 0", ADDR_ECC_DETECTED, 0);
   endtask
 
+  int bank_models[5] = '{STORE_BANK_TREES + 1, MAX_TREES, STORE_BANK_TREES, 7, MAX_TREES - 1};
+
   task automatic test_models();
     int trees;
 
@@ -1722,6 +1774,15 @@
     push_document(1'b1);
     wait_idle();
     if (job_start_cycle < model_done_cycle) fail("a document went ahead of a model that waited with it");
+
+    // models that reach into store bank 1, then models of one bank after a full one, which must
+    // read no stale record of bank 1
+    foreach (bank_models[i]) begin
+      make_model(bank_models[i], 6, 0);
+      load_model(bank_models[i]);
+      push_job(pass_capacity + lanes + 1);
+      wait_idle();
+    end
   endtask
 
   task automatic test_extremes();
@@ -2077,9 +2138,10 @@
     push_model_beats(40, 88, 128);
     wait_idle();
 
-    // a model over 64 trees, then one that ends inside a tree
-    make_model(64, 3, 0);
-    push_model_beats(0, 2048 + 70, 2048 + 70);
+    // a model over the tree limit, then one that ends inside a tree. The derivative drops beats
+    // after the 4,096th, where release 1.5 dropped those after the 2,048th.
+    make_model(MAX_TREES, 3, 0);
+    push_model_beats(0, 32 * MAX_TREES + 70, 32 * MAX_TREES + 70);
     wait_model_sent();
     push_job(lanes);
     wait_idle();
@@ -2090,6 +2152,38 @@
     wait_model_sent();
     push_job(lanes + 1);
     wait_idle();
+
+    // 4,096 beats are well formed, a 4,097th is dropped, and a model may end on the first beat of
+    // bank 1
+    clear_status(32'h1 << MODEL_FORMAT);
+    make_model(MAX_TREES, 3, 0);
+    load_model(MAX_TREES);
+    push_job(lanes);
+    wait_idle();
+    expect_model_end(32 * MAX_TREES, MAX_TREES, 1'b0);
+    make_model(MAX_TREES, 3, 0);
+    push_model_beats(0, 32 * MAX_TREES + 1, 32 * MAX_TREES + 1);
+    wait_model_sent();
+    push_job(lanes);
+    wait_idle();
+    expect_model_end(32 * MAX_TREES + 1, MAX_TREES, 1'b1);
+    clear_status(32'h1 << MODEL_FORMAT);
+    make_model(STORE_BANK_TREES + 1, 5, 0);
+    tx_image[STORE_BANK_TREES * TREE_SLOTS] = leaf_record(-777);
+    push_model_beats(0, 32 * STORE_BANK_TREES + 1, 32 * STORE_BANK_TREES + 1);
+    wait_model_sent();
+    push_job(lanes + 1);
+    wait_idle();
+    expect_model_end(32 * STORE_BANK_TREES + 1, STORE_BANK_TREES + 1, 1'b1);
+  endtask
+
+  // TREES and MODEL_FORMAT after a model of the given beats, as the interface manual lists them
+  task automatic expect_model_end(int beats, int trees, bit format);
+    logic [31:0] value;
+    expect_register($sformatf("TREES after %0d beats", beats), ADDR_TREES, trees);
+    reg_read(ADDR_STATUS, value);
+    if (value[MODEL_FORMAT] !== format)
+      fail($sformatf("STATUS is 0x%08h after %0d beats, MODEL_FORMAT expected %b", value, beats, format));
   endtask
 
   // a model queued before the job's first beat is taken would go ahead of the job
@@ -2741,8 +2835,9 @@
     clear_counters();
     expect_errors('0, "after STEP_BOUND was cleared");
 
-    make_model(64, 0, 0);
-    push_model_beats(0, 2048 + 5, 2048 + 5);
+    // an overflow of the derivative's 4,096 beats
+    make_model(MAX_TREES, 0, 0);
+    push_model_beats(0, 32 * MAX_TREES + 5, 32 * MAX_TREES + 5);
     wait_idle();
     expect_errors(5'b00100, "with MODEL_FORMAT");
     clear_status(32'h1 << MODEL_FORMAT);
