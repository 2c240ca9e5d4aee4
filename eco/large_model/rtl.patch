diff -ruN a/rtl/cluster/cluster_control.sv b/rtl/cluster/cluster_control.sv
--- a/rtl/cluster/cluster_control.sv
+++ b/rtl/cluster/cluster_control.sv
@@ -11,7 +11,7 @@
 
   input  logic                 ctl_pass_start,
   input  logic                 ctl_join,
-  input  logic [6:0]           ctl_trees,
+  input  logic [7:0]           ctl_trees,
 
   input  logic                 feature_valid,
   input  logic [4:0]           feature_doc,
@@ -43,8 +43,8 @@
 
   state_t     state;
   logic [1:0] slot_complete;
-  logic [5:0] tree_index;
-  logic [5:0] last_tree;
+  logic [6:0] tree_index;
+  logic [6:0] last_tree;
   logic [4:0] loaded_count;
 
   // pass start
@@ -109,7 +109,7 @@
             state <= SETUP;
             active_set <= ~active_set;
             tree_index <= '0;
-            last_tree <= 6'(ctl_trees - 7'd1);
+            last_tree <= 7'(ctl_trees - 8'd1);
             first_tree <= 1'b1;
             sc_error <= 1'b0;
           end
@@ -128,7 +128,7 @@
         end
         SCORE: begin
           if (tree_done) begin
-            tree_index <= tree_index + 6'd1;
+            tree_index <= tree_index + 7'd1;
             first_tree <= 1'b0;
             if (final_tree) begin
               state <= DRAIN;
diff -ruN a/rtl/cluster/score_cluster.sv b/rtl/cluster/score_cluster.sv
--- a/rtl/cluster/score_cluster.sv
+++ b/rtl/cluster/score_cluster.sv
@@ -12,7 +12,7 @@
 
   input  logic         ctl_pass_start,
   input  logic         ctl_join,
-  input  logic [6:0]   ctl_trees,
+  input  logic [7:0]   ctl_trees,
   output logic         st_tree_done,
   output logic         st_pass_done,
 
@@ -65,7 +65,7 @@
 
   logic        ctl_pass_start_q;
   logic        ctl_join_q;
-  logic [6:0]  ctl_trees_q;
+  logic [7:0]  ctl_trees_q;
   logic        fw_valid_q;
   logic [4:0]  fw_doc_q;
   logic [4:0]  fw_entry_q;
diff -ruN a/rtl/top/cluster_port.sv b/rtl/top/cluster_port.sv
--- a/rtl/top/cluster_port.sv
+++ b/rtl/top/cluster_port.sv
@@ -10,7 +10,7 @@
   input  logic [127:0] bc_record,
   input  logic         pass_start,
   input  logic         join_pass,
-  input  logic [6:0]   trees,
+  input  logic [7:0]   trees,
   input  logic         fw_valid,
   input  logic [4:0]   fw_doc,
   input  logic [4:0]   fw_entry,
@@ -32,7 +32,7 @@
   output logic         cluster_bc_last,
   output logic         cluster_ctl_pass_start,
   output logic         cluster_ctl_join,
-  output logic [6:0]   cluster_ctl_trees,
+  output logic [7:0]   cluster_ctl_trees,
   input  logic         cluster_st_tree_done,
   input  logic         cluster_st_pass_done,
   output logic         cluster_fw_valid,
diff -ruN a/rtl/top/model_slice.sv b/rtl/top/model_slice.sv
--- a/rtl/top/model_slice.sv
+++ b/rtl/top/model_slice.sv
@@ -16,7 +16,7 @@
   output logic         inject_claim,
 
   output logic         head_valid,
-  output logic [140:0] head_data,
+  output logic [141:0] head_data,
   input  logic         head_pop,
   output logic         queue_empty,
 
@@ -24,7 +24,7 @@
   output logic         ready_now,
   output logic         in_model,
   output logic         model_valid,
-  output logic [6:0]   model_trees,
+  output logic [7:0]   model_trees,
   output logic         model_first,
   output logic         model_last,
   output logic         format_error
@@ -60,15 +60,15 @@
 
   // beat numbering
   logic        in_model_q;
-  logic [11:0] beat_count_q;
+  logic [12:0] beat_count_q;
   logic        first;
-  logic [11:0] index;
+  logic [12:0] index;
   logic        drop;
   logic        inject;
 
   assign first = ~in_model_q;
-  assign index = first ? 12'd0 : beat_count_q;
-  assign drop = index[11];
+  assign index = first ? 13'd0 : beat_count_q;
+  assign drop = index[12];
   assign inject = accepted & inject_armed & ~drop;
 
   always_ff @(posedge clk) begin
@@ -85,7 +85,7 @@
 
   // model status
   logic       model_valid_q;
-  logic [6:0] trees_q;
+  logic [7:0] trees_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -94,7 +94,7 @@
     end else if (accepted) begin
       if (last_q) begin
         model_valid_q <= 1'b1;
-        trees_q <= drop ? 7'd64 : {1'b0, index[10:5]} + 7'd1;
+        trees_q <= drop ? 8'd128 : {1'b0, index[11:5]} + 8'd1;
       end else if (first) begin
         model_valid_q <= 1'b0;
         trees_q <= '0;
@@ -109,12 +109,12 @@
 
   // queue towards the store
   logic [$clog2(DEPTH+1)-1:0] count;
-  logic [140:0] push_data;
+  logic [141:0] push_data;
 
-  assign push_data = {inject, drop, index[10:0], data_q};
+  assign push_data = {inject, drop, index[11:0], data_q};
 
   stream_fifo #(
-    .WIDTH (141),
+    .WIDTH (142),
     .DEPTH (DEPTH)
   ) u_queue (
     .clk        (clk),
diff -ruN a/rtl/top/model_store.sv b/rtl/top/model_store.sv
--- a/rtl/top/model_store.sv
+++ b/rtl/top/model_store.sv
@@ -4,7 +4,7 @@
   input  logic         scan_en,
 
   input  logic         beat_valid,
-  input  logic [140:0] beat_data,
+  input  logic [141:0] beat_data,
   output logic         beat_pop,
   input  logic         write_hold,
 
@@ -13,7 +13,7 @@
   output logic         idle,
 
   input  logic         read_valid,
-  input  logic [10:0]  read_addr,
+  input  logic [11:0]  read_addr,
   input  logic         read_slot,
   input  logic         read_owner_next,
 
@@ -31,7 +31,7 @@
   // load stage
   logic         load_valid_q;
   logic [127:0] load_data_q;
-  logic [10:0]  load_addr_q;
+  logic [11:0]  load_addr_q;
   logic         load_drop_q;
   logic         load_inject_q;
 
@@ -48,9 +48,9 @@
   always_ff @(posedge clk) begin
     if (beat_pop) begin
       load_data_q <= beat_data[127:0];
-      load_addr_q <= beat_data[138:128];
-      load_drop_q <= beat_data[139];
-      load_inject_q <= beat_data[140];
+      load_addr_q <= beat_data[139:128];
+      load_drop_q <= beat_data[140];
+      load_inject_q <= beat_data[141];
     end
   end
 
@@ -93,7 +93,7 @@
   // encoded stage, then the flips on the way to the port register
   logic        code_valid_q;
   logic [38:0] code_q [4];
-  logic [10:0] code_addr_q;
+  logic [11:0] code_addr_q;
   logic        code_drop_q;
   logic        code_inject_q;
   logic [38:0] write_word [4];
@@ -124,20 +124,24 @@
   assign inject_done = code_valid_q & code_inject_q;
 
   // memory port register, shared by the load and the broadcast
-  logic        port_enable_q;
+  // Address bit 11 is the bank: trees 0 to 63 in bank 0, 64 to 127 in bank 1.
+  logic [1:0]  port_enable_q;
   logic        port_write_q;
-  logic [10:0] port_addr_q;
+  logic [11:0] port_addr_q;
   logic [38:0] port_wdata_q [4];
   logic        store_write;
+  logic        next_bank;
 
   assign store_write = code_valid_q & ~code_drop_q;
+  assign next_bank = read_valid ? read_addr[11] : code_addr_q[11];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      port_enable_q <= 1'b0;
+      port_enable_q <= '0;
       port_write_q <= 1'b0;
     end else begin
-      port_enable_q <= read_valid | store_write;
+      port_enable_q[0] <= (read_valid | store_write) & ~next_bank;
+      port_enable_q[1] <= (read_valid | store_write) & next_bank;
       port_write_q <= ~read_valid & store_write;
     end
   end
@@ -158,36 +162,47 @@
     end
   end
 
-  assign idle = ~load_valid_q & ~code_valid_q & ~(port_enable_q & port_write_q);
+  assign idle = ~load_valid_q & ~code_valid_q & ~(|port_enable_q & port_write_q);
 
-  logic [38:0] read_word [4];
+  // one pair of macros for each record position, a bank in each
+  logic [38:0] bank_word [4][2];
 
   for (genvar b = 0; b < 4; b++) begin : g_memory
-    store_memory u_memory (
-      .clk          (clk),
-      .scan_en      (scan_en),
-      .clock_enable (port_enable_q),
-      .enable       (port_enable_q),
-      .write_enable (port_write_q),
-      .address      (port_addr_q),
-      .write_data   (port_wdata_q[b]),
-      .read_data    (read_word[b])
-    );
+    for (genvar k = 0; k < 2; k++) begin : g_bank
+      store_memory u_memory (
+        .clk          (clk),
+        .scan_en      (scan_en),
+        .clock_enable (port_enable_q[k]),
+        .enable       (port_enable_q[k]),
+        .write_enable (port_write_q),
+        .address      (port_addr_q[10:0]),
+        .write_data   (port_wdata_q[b]),
+        .read_data    (bank_word[b][k])
+      );
+    end
   end
 
   // read tracking: port register, array, raw capture
   logic       port_read_q;
   logic [7:0] port_info_q;
+  logic       port_bank_q;
   logic       array_read_q;
   logic [7:0] array_info_q;
+  logic       array_bank_q;
 
+  // The bank bits are reset so that the read multiplexer's select is known
+  // from reset on, as its gated clocks are.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       port_read_q <= 1'b0;
+      port_bank_q <= 1'b0;
       array_read_q <= 1'b0;
+      array_bank_q <= 1'b0;
     end else begin
       port_read_q <= read_valid;
+      port_bank_q <= read_addr[11];
       array_read_q <= port_read_q;
+      array_bank_q <= port_bank_q;
     end
   end
 
@@ -196,6 +211,13 @@
     array_info_q <= port_info_q;
   end
 
+  // the bank that was read, ahead of the raw capture
+  logic [38:0] read_word [4];
+
+  for (genvar b = 0; b < 4; b++) begin : g_select
+    assign read_word[b] = array_bank_q ? bank_word[b][1] : bank_word[b][0];
+  end
+
   // raw capture, since the array's clock-to-output leaves no room for decoding
   logic        raw_valid_q;
   logic [7:0]  raw_info_q;
diff -ruN a/rtl/top/register_port.sv b/rtl/top/register_port.sv
--- a/rtl/top/register_port.sv
+++ b/rtl/top/register_port.sv
@@ -15,7 +15,7 @@
   input  logic        idle,
   input  logic        model_valid,
   input  logic        loading,
-  input  logic [6:0]  model_trees,
+  input  logic [7:0]  model_trees,
   input  logic        model_format,
   input  logic        feat_format,
   input  logic        doc_first,
@@ -39,7 +39,7 @@
 );
 
   localparam logic [31:0] ID = 32'h55475453;
-  localparam logic [31:0] CONFIG = {17'd0, 7'd64, 4'd4, 4'(LANES)};
+  localparam logic [31:0] CONFIG = {16'd0, 8'd128, 4'd4, 4'(LANES)};
 
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CONFIG = 10'h001;
@@ -277,7 +277,7 @@
         ADDR_ID: rdata_next = ID;
         ADDR_CONFIG: rdata_next = CONFIG;
         ADDR_STATUS: rdata_next = status;
-        ADDR_TREES: rdata_next = {25'd0, model_trees};
+        ADDR_TREES: rdata_next = {24'd0, model_trees};
         ADDR_BASE_SCORE: rdata_next = base_q;
         ADDR_NEXT_TAG: rdata_next = next_tag_q;
         ADDR_ECC_INJECT: rdata_next = {14'd0, inject_q};
diff -ruN a/rtl/top/tree_scorer.sv b/rtl/top/tree_scorer.sv
--- a/rtl/top/tree_scorer.sv
+++ b/rtl/top/tree_scorer.sv
@@ -108,14 +108,14 @@
 
   // model port and store
   logic         model_head_valid;
-  logic [140:0] model_head_data;
+  logic [141:0] model_head_data;
   logic         model_head_pop;
   logic         model_queue_empty;
   logic         model_pending;
   logic         model_ready_now;
   logic         model_in_model;
   logic         model_valid;
-  logic [6:0]   model_trees;
+  logic [7:0]   model_trees;
   logic         model_first;
   logic         model_last;
   logic         model_format;
@@ -154,7 +154,7 @@
   logic         store_write_hold;
   logic         store_idle;
   logic         read_valid;
-  logic [10:0]  read_addr;
+  logic [11:0]  read_addr;
   logic         read_slot;
   logic         read_owner_next;
   logic         store_valid;
@@ -239,7 +239,7 @@
 
   logic            ctl_pass_start;
   logic [3:0]      ctl_join;
-  logic [6:0]      ctl_trees;
+  logic [7:0]      ctl_trees;
   logic [3:0]      fw_valid;
   logic [4:0]      fw_doc;
   logic [4:0]      fw_entry;
@@ -480,7 +480,7 @@
   logic [3:0]        cluster_bc_last;
   logic [3:0]        cluster_ctl_pass_start;
   logic [3:0]        cluster_ctl_join;
-  logic [3:0][6:0]   cluster_ctl_trees;
+  logic [3:0][7:0]   cluster_ctl_trees;
   logic [3:0]        cluster_st_tree_done;
   logic [3:0]        cluster_st_pass_done;
   logic [3:0]        cluster_fw_valid;
diff -ruN a/rtl/top/tree_sequencer.sv b/rtl/top/tree_sequencer.sv
--- a/rtl/top/tree_sequencer.sv
+++ b/rtl/top/tree_sequencer.sv
@@ -6,7 +6,7 @@
   input  logic            model_ready_now,
   input  logic            model_in_model,
   input  logic            model_valid,
-  input  logic [6:0]      model_trees,
+  input  logic [7:0]      model_trees,
   input  logic            model_first,
   input  logic            model_last,
   input  logic            model_queue_empty,
@@ -37,13 +37,13 @@
   output logic            store_write_hold,
 
   output logic            read_valid,
-  output logic [10:0]     read_addr,
+  output logic [11:0]     read_addr,
   output logic            read_slot,
   output logic            read_owner_next,
 
   output logic            ctl_pass_start,
   output logic [3:0]      ctl_join,
-  output logic [6:0]      ctl_trees,
+  output logic [7:0]      ctl_trees,
   output logic            pass_ecc,
   output logic            idle
 );
@@ -78,14 +78,14 @@
   logic       bc_busy_q;
   logic       bc_issue_q;
   logic [4:0] bc_group_q;
-  logic [5:0] bc_tree_q;
+  logic [6:0] bc_tree_q;
   logic       bc_slot_q;
   logic       bc_owner_next_q;
   logic       schedule_valid_q;
-  logic [6:0] schedule_index_q;
+  logic [7:0] schedule_index_q;
   logic       load_pending_q;
   logic       tree0_ready_q;
-  logic [6:0] released_q;
+  logic [7:0] released_q;
   logic       bc_start;
   logic       schedule_go;
   logic       load_go;
@@ -116,15 +116,15 @@
   logic bc_free;
 
   assign bc_free = ~bc_busy_q & ~model_ready_now & store_idle & model_queue_empty;
-  assign schedule_go = schedule_valid_q & ({1'b0, released_q} + 8'd1 >= {1'b0, schedule_index_q});
+  assign schedule_go = schedule_valid_q & ({1'b0, released_q} + 9'd1 >= {1'b0, schedule_index_q});
   assign load_go = load_pending_q & model_valid & ~model_in_model & ~model_first;
   assign bc_start = bc_free & (schedule_go | load_go);
 
   logic       schedule_next_pass;
-  logic [6:0] schedule_after;
+  logic [7:0] schedule_after;
 
   assign schedule_next_pass = schedule_index_q >= model_trees;
-  assign schedule_after = (schedule_index_q == model_trees - 7'd1) ? model_trees + {6'd0, model_trees[0]} : schedule_index_q + 7'd1;
+  assign schedule_after = (schedule_index_q == model_trees - 8'd1) ? model_trees + {7'd0, model_trees[0]} : schedule_index_q + 8'd1;
 
   assign store_write_hold = bc_busy_q;
 
@@ -163,8 +163,8 @@
   end
 
   // slot releases, counted per joined cluster
-  logic [6:0] done_count_q [4];
-  logic [6:0] lowest;
+  logic [7:0] done_count_q [4];
+  logic [7:0] lowest;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -176,19 +176,19 @@
         if (pass_go) begin
           done_count_q[c] <= '0;
         end else if (tree_done[c]) begin
-          done_count_q[c] <= done_count_q[c] + 7'd1;
+          done_count_q[c] <= done_count_q[c] + 8'd1;
         end
       end
     end
   end
 
   // lowest count of the joined clusters, as a two-level tree
-  logic [6:0] masked [4];
-  logic [6:0] lower_south;
-  logic [6:0] lower_north;
+  logic [7:0] masked [4];
+  logic [7:0] lower_south;
+  logic [7:0] lower_north;
 
   for (genvar c = 0; c < 4; c++) begin : g_mask
-    assign masked[c] = join_q[c] ? done_count_q[c] : 7'd127;
+    assign masked[c] = join_q[c] ? done_count_q[c] : 8'd255;
   end
 
   assign lower_south = (masked[0] < masked[1]) ? masked[0] : masked[1];
@@ -214,7 +214,7 @@
     end else begin
       if (pass_go) begin
         schedule_valid_q <= 1'b1;
-        schedule_index_q <= (model_trees > 7'd1) ? 7'd1 : 7'd2;
+        schedule_index_q <= (model_trees > 8'd1) ? 8'd1 : 8'd2;
       end else if (bc_start && schedule_go) begin
         schedule_valid_q <= ~schedule_next_pass;
         schedule_index_q <= schedule_after;
@@ -242,11 +242,11 @@
         bc_issue_q <= 1'b1;
         bc_group_q <= '0;
         if (schedule_go) begin
-          bc_tree_q <= schedule_next_pass ? 6'd0 : schedule_index_q[5:0];
+          bc_tree_q <= schedule_next_pass ? 7'd0 : schedule_index_q[6:0];
           bc_slot_q <= schedule_index_q[0];
           bc_owner_next_q <= schedule_next_pass;
         end else begin
-          bc_tree_q <= 6'd0;
+          bc_tree_q <= 7'd0;
           bc_slot_q <= 1'b0;
           bc_owner_next_q <= 1'b1;
         end
