diff -ru a/rtl/top/feature_dispatch.sv b/rtl/top/feature_dispatch.sv
--- a/rtl/top/feature_dispatch.sv	2026-12-27 03:07:54.955753184 +0000
+++ b/rtl/top/feature_dispatch.sv	2026-12-27 03:07:55.134459432 +0000
@@ -138,7 +138,9 @@
     end
   end
 
-  assign late_job_end = close_now & loading_empty;
+  // A close in the cycle in which a pass starts ends the job in that pass,
+  // since the pass takes every loaded document and pass_start clears ended_q.
+  assign late_job_end = close_now & (loading_empty | pass_start);
   assign job_end_started = (pass_start & ended_q) | late_job_end;
   assign job_ended = ended_q;
   assign batches_full = full_q;
diff -ru a/rtl/top/register_port.sv b/rtl/top/register_port.sv
--- a/rtl/top/register_port.sv	2026-12-27 03:07:54.956447737 +0000
+++ b/rtl/top/register_port.sv	2026-12-27 03:07:55.134968848 +0000
@@ -123,7 +123,11 @@
   logic        armed_q;
   logic        write_idle;
 
+  logic [31:0] tag_base;
+
   assign write_idle = write & idle;
+  assign tag_load = write_idle & (word_q == ADDR_NEXT_TAG);
+  assign tag_base = tag_load ? wdata_q : next_tag_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -133,15 +137,15 @@
       if (write_idle && word_q == ADDR_BASE_SCORE) begin
         base_q <= wdata_q;
       end
-      if (write_idle && word_q == ADDR_NEXT_TAG) begin
+      // a document that starts with the write takes the written tag
+      if (doc_first) begin
+        next_tag_q <= {tag_base[31:16] + 16'(&tag_base[15:0]), tag_base[15:0] + 16'd1};
+      end else if (tag_load) begin
         next_tag_q <= wdata_q;
-      end else if (doc_first) begin
-        next_tag_q <= {next_tag_q[31:16] + 16'(&next_tag_q[15:0]), next_tag_q[15:0] + 16'd1};
       end
     end
   end
 
-  assign tag_load = write_idle & (word_q == ADDR_NEXT_TAG);
   assign tag_value = wdata_q;
   assign base_score = base_q;
   assign flush = write & (word_q == ADDR_CONTROL) & wdata_q[0];
@@ -263,12 +267,24 @@
     .count      (stall_count)
   );
 
+  // LOADING is registered once, so that it changes at the same edge as
+  // MODEL_VALID and IDLE, which are registered from the same beat.
+  logic loading_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      loading_q <= 1'b0;
+    end else begin
+      loading_q <= loading;
+    end
+  end
+
   // read
   logic [31:0] status;
   logic        error;
 
   assign error = write_dropped_q | feat_format_q | model_format_q | step_bound_q | ecc_double_q;
-  assign status = {18'd0, error, write_dropped_q, feat_format_q, model_format_q, step_bound_q, ecc_double_q, 5'd0, loading, model_valid, idle};
+  assign status = {18'd0, error, write_dropped_q, feat_format_q, model_format_q, step_bound_q, ecc_double_q, 5'd0, loading_q, model_valid, idle};
 
   always_comb begin
     rdata_next = 32'd0;
diff -ru a/rtl/top/score_collector.sv b/rtl/top/score_collector.sv
--- a/rtl/top/score_collector.sv	2026-12-27 03:07:54.955937359 +0000
+++ b/rtl/top/score_collector.sv	2026-12-27 03:07:55.134734989 +0000
@@ -96,7 +96,7 @@
       drain_q <= 1'b0;
       done_q <= '0;
       error_q <= '0;
-      ends_job_q <= ends_job;
+      ends_job_q <= ends_job | late_job_end;
       final_seen_q <= 1'b0;
       last_cluster_q <= last_cluster;
       for (int c = 0; c < 4; c++) begin
