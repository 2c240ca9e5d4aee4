diff -ru a/rtl/cluster/document_lane.sv b/rtl/cluster/document_lane.sv
--- a/rtl/cluster/document_lane.sv	2026-12-26 04:57:23.459885312 +0000
+++ b/rtl/cluster/document_lane.sv	2026-12-26 04:57:34.264436844 +0000
@@ -156,15 +156,17 @@
   assign write_here = feature_valid && (feature_doc == 5'(LANE) || write_half);
 
   lane_memory u_memory (
-    .clk           (clk),
-    .scan_en       (scan_en),
-    .read_enable   (gather_valid && !record_leaf),
-    .read_address  ({active_set, gather_doc, record_feature[7:3]}),
-    .read_data     (entry_data),
-    .write_enable  (write_here),
-    .write_address ({~active_set, write_half, feature_entry}),
-    .write_data    (feature_data),
-    .write_mask    ('1)
+    .clk                (clk),
+    .scan_en            (scan_en),
+    .read_clock_enable  (gather_valid),
+    .read_enable        (gather_valid && !record_leaf),
+    .read_address       ({active_set, gather_doc, record_feature[7:3]}),
+    .read_data          (entry_data),
+    .write_clock_enable (write_here),
+    .write_enable       (write_here),
+    .write_address      ({~active_set, write_half, feature_entry}),
+    .write_data         (feature_data),
+    .write_mask         ('1)
   );
 
   // feature read, byte select at the macro output
diff -ru a/rtl/cluster/node_window.sv b/rtl/cluster/node_window.sv
--- a/rtl/cluster/node_window.sv	2026-12-26 04:57:23.459973226 +0000
+++ b/rtl/cluster/node_window.sv	2026-12-26 04:57:34.264795848 +0000
@@ -36,15 +36,17 @@
 
   for (genvar b = 0; b < 4; b++) begin : g_bank
     node_bank u_bank (
-      .clk           (clk),
-      .scan_en       (scan_en),
-      .read_enable   (read_enable[b]),
-      .read_address  ({read_slot, read_row[b]}),
-      .read_data     (read_data[b]),
-      .write_enable  (write_valid),
-      .write_address ({write_slot, write_row[b]}),
-      .write_data    ({32'd0, write_data[b]}),
-      .write_mask    ({32'd0, 32'hffff_ffff})
+      .clk                (clk),
+      .scan_en            (scan_en),
+      .read_clock_enable  (read_enable[b]),
+      .read_enable        (read_enable[b]),
+      .read_address       ({read_slot, read_row[b]}),
+      .read_data          (read_data[b]),
+      .write_clock_enable (write_valid),
+      .write_enable       (write_valid),
+      .write_address      ({write_slot, write_row[b]}),
+      .write_data         ({32'd0, write_data[b]}),
+      .write_mask         ({32'd0, 32'hffff_ffff})
     );
   end
 
diff -ru a/rtl/lib/lane_memory.sv b/rtl/lib/lane_memory.sv
--- a/rtl/lib/lane_memory.sv	2026-12-26 04:57:23.460256738 +0000
+++ b/rtl/lib/lane_memory.sv	2026-12-26 04:57:47.539066260 +0000
@@ -1,9 +1,11 @@
 module lane_memory (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
+  input  logic        write_clock_enable,
   input  logic        write_enable,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -17,9 +19,29 @@
   assign read_enable_gated = read_enable & ~scan_en;
   assign write_enable_gated = write_enable & ~scan_en;
 
+  // Each port's clock runs only in cycles that may use it. A gate latches its
+  // enable ahead of the macro's edge, so the enables are early terms, which may
+  // cover more cycles than the accesses.
+  logic read_clock;
+  logic write_clock;
+
+  clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clock)
+  );
+
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clock)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clock),
+    .wclk      (write_clock),
     .ren_in    (read_enable_gated),
     .wen_in    (write_enable_gated),
     .raddr_in  (read_address),
@@ -34,4 +56,25 @@
     read_enable && write_enable |-> read_address != write_address
   );
 
+  // every access is clocked, and a clock pulses only on its enable or in shift
+  read_access_clocked: assert property (
+    @(posedge clk) disable iff (scan_en)
+    read_enable |-> read_clock_enable
+  );
+
+  write_access_clocked: assert property (
+    @(posedge clk) disable iff (scan_en)
+    write_enable |-> write_clock_enable
+  );
+
+  read_clock_enabled: assert property (
+    @(posedge read_clock)
+    read_clock_enable !== 1'b0 || scan_en !== 1'b0
+  );
+
+  write_clock_enabled: assert property (
+    @(posedge write_clock)
+    write_clock_enable !== 1'b0 || scan_en !== 1'b0
+  );
+
 endmodule
diff -ru a/rtl/lib/node_bank.sv b/rtl/lib/node_bank.sv
--- a/rtl/lib/node_bank.sv	2026-12-26 04:57:23.460325277 +0000
+++ b/rtl/lib/node_bank.sv	2026-12-26 04:57:47.539368597 +0000
@@ -1,9 +1,11 @@
 module node_bank (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        read_clock_enable,
   input  logic        read_enable,
   input  logic [5:0]  read_address,
   output logic [63:0] read_data,
+  input  logic        write_clock_enable,
   input  logic        write_enable,
   input  logic [5:0]  write_address,
   input  logic [63:0] write_data,
@@ -17,9 +19,29 @@
   assign read_enable_gated = read_enable & ~scan_en;
   assign write_enable_gated = write_enable & ~scan_en;
 
+  // Each port's clock runs only in cycles that may use it. A gate latches its
+  // enable ahead of the macro's edge, so the enables are early terms, which may
+  // cover more cycles than the accesses.
+  logic read_clock;
+  logic write_clock;
+
+  clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clock)
+  );
+
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clock)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clock),
+    .wclk      (write_clock),
     .ren_in    (read_enable_gated),
     .wen_in    (write_enable_gated),
     .raddr_in  (read_address),
@@ -34,4 +56,25 @@
     read_enable && write_enable |-> read_address != write_address
   );
 
+  // every access is clocked, and a clock pulses only on its enable or in shift
+  read_access_clocked: assert property (
+    @(posedge clk) disable iff (scan_en)
+    read_enable |-> read_clock_enable
+  );
+
+  write_access_clocked: assert property (
+    @(posedge clk) disable iff (scan_en)
+    write_enable |-> write_clock_enable
+  );
+
+  read_clock_enabled: assert property (
+    @(posedge read_clock)
+    read_clock_enable !== 1'b0 || scan_en !== 1'b0
+  );
+
+  write_clock_enabled: assert property (
+    @(posedge write_clock)
+    write_clock_enable !== 1'b0 || scan_en !== 1'b0
+  );
+
 endmodule
diff -ru a/rtl/lib/store_memory.sv b/rtl/lib/store_memory.sv
--- a/rtl/lib/store_memory.sv	2026-12-26 04:57:23.460410867 +0000
+++ b/rtl/lib/store_memory.sv	2026-12-26 04:57:47.539669050 +0000
@@ -1,6 +1,7 @@
 module store_memory (
   input  logic        clk,
   input  logic        scan_en,
+  input  logic        clock_enable,
   input  logic        enable,
   input  logic        write_enable,
   input  logic [10:0] address,
@@ -15,8 +16,18 @@
   assign enable_gated = enable & ~scan_en;
   assign write_enable_gated = write_enable & ~scan_en;
 
+  // the array's clock runs only in cycles that may access it
+  logic array_clock;
+
+  clock_gate u_gate (
+    .clk       (clk),
+    .enable    (clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (array_clock)
+  );
+
   fakeram7_2048x39 u_ram (
-    .clk     (clk),
+    .clk     (array_clock),
     .ce_in   (enable_gated),
     .we_in   (write_enable_gated),
     .addr_in (address),
@@ -30,4 +41,8 @@
   a_access_known : assert property (@(posedge clk) (scan_en === 1'b0 && enable === 1'b1) |-> !$isunknown({write_enable, address}));
   a_write_data_known : assert property (@(posedge clk) (scan_en === 1'b0 && enable === 1'b1 && write_enable === 1'b1) |-> !$isunknown(write_data));
 
+  // every access is clocked, and the clock pulses only on its enable or in shift
+  a_access_clocked : assert property (@(posedge clk) (scan_en === 1'b0 && enable === 1'b1) |-> clock_enable === 1'b1);
+  a_clock_enabled : assert property (@(posedge array_clock) scan_en !== 1'b0 || clock_enable !== 1'b0);
+
 endmodule
diff -ru a/rtl/top/model_store.sv b/rtl/top/model_store.sv
--- a/rtl/top/model_store.sv	2026-12-26 04:57:23.460990564 +0000
+++ b/rtl/top/model_store.sv	2026-12-26 04:57:34.265098976 +0000
@@ -166,6 +166,7 @@
     store_memory u_memory (
       .clk          (clk),
       .scan_en      (scan_en),
+      .clock_enable (port_enable_q),
       .enable       (port_enable_q),
       .write_enable (port_write_q),
       .address      (port_addr_q),
