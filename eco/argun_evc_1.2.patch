diff -ruN a/rtl/argun_evc.sv b/rtl/argun_evc.sv
--- a/rtl/argun_evc.sv
+++ b/rtl/argun_evc.sv
@@ -194,7 +194,8 @@
       .rst_n(core_rst_n),
       .head_data(head_data[port]),
       .head_valid(head_valid[port]),
-      .head_ready(head_ready[port])
+      .head_ready(head_ready[port]),
+      .scan_en(scan_en)
     );
   end
 
@@ -238,7 +239,8 @@
     .sorted_drain(sorted_drain),
     .sorted_hit(sorted_hit),
     .late_pulse(late_pulse),
-    .flush_pulse(flush_pulse)
+    .flush_pulse(flush_pulse),
+    .scan_en(scan_en)
   );
 
   // CALIBRATION
@@ -358,7 +360,8 @@
     .closed_late(closed_late),
     .closed_zero_den(closed_zero_den),
     .closed_evicted(closed_evicted),
-    .eviction(eviction)
+    .eviction(eviction),
+    .scan_en(scan_en)
   );
 
   // CLASSIFIER
@@ -409,7 +412,8 @@
     .tx_rst_n(tx_rst_n),
     .tx_record_data(tx_record_data),
     .tx_record_valid(tx_record_valid),
-    .tx_record_ready(tx_record_ready)
+    .tx_record_ready(tx_record_ready),
+    .scan_en(scan_en)
   );
 
   evc_tx u_tx (
diff -ruN a/rtl/evc_async_fifo.sv b/rtl/evc_async_fifo.sv
--- a/rtl/evc_async_fifo.sv
+++ b/rtl/evc_async_fifo.sv
@@ -16,7 +16,9 @@
   input  logic             rd_rst_n,
   output logic [WIDTH-1:0] rd_data,
   output logic             rd_valid,
-  input  logic             rd_ready
+  input  logic             rd_ready,
+
+  input  logic             scan_en
 );
 
   localparam int INDEX_WIDTH = $clog2(DEPTH);
@@ -110,13 +112,27 @@
     end
   end
 
-  always_ff @(posedge wr_clk or negedge wr_chip_rst_n) begin
-    if (!wr_chip_rst_n) begin
-      for (int i = 0; i < DEPTH; i++) begin
+  // Each word has a clock gate of its own, open only in the cycle that writes it. The write
+  // enable stays behind the gate, so while scan_en holds every gate open the words hold as before.
+  for (genvar i = 0; i < DEPTH; i++) begin : g_word
+    logic word_write;
+    logic word_clk;
+
+    assign word_write = accept & (write_index == INDEX_WIDTH'(i));
+
+    evc_clock_gate u_gate (
+      .clk(wr_clk),
+      .enable(word_write),
+      .test_enable(scan_en),
+      .gated_clk(word_clk)
+    );
+
+    always_ff @(posedge word_clk or negedge wr_chip_rst_n) begin
+      if (!wr_chip_rst_n) begin
         storage[i] <= '0;
+      end else if (word_write) begin
+        storage[i] <= wr_data;
       end
-    end else if (accept) begin
-      storage[write_index] <= wr_data;
     end
   end
 
@@ -208,7 +224,16 @@
     end
   end
 
-  always_ff @(posedge rd_clk or negedge rd_chip_rst_n) begin
+  logic head_clk;
+
+  evc_clock_gate u_head_gate (
+    .clk(rd_clk),
+    .enable(load),
+    .test_enable(scan_en),
+    .gated_clk(head_clk)
+  );
+
+  always_ff @(posedge head_clk or negedge rd_chip_rst_n) begin
     if (!rd_chip_rst_n) begin
       rd_data <= '0;
     end else if (load) begin
diff -ruN a/rtl/evc_clock_gate.sv b/rtl/evc_clock_gate.sv
--- a/rtl/evc_clock_gate.sv
+++ b/rtl/evc_clock_gate.sv
@@ -1,4 +1,4 @@
-// Root clock gate around the kit's integrated gate cell.
+// Clock gate around the kit's integrated gate cell, with its test enable.
 module evc_clock_gate (
   input  logic clk,
   input  logic enable,
diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -35,7 +35,9 @@
   output logic                        closed_zero_den,
   output logic                        closed_evicted,
 
-  output logic                        eviction
+  output logic                        eviction,
+
+  input  logic                        scan_en
 );
 
   localparam int ENTRIES = CLUSTER_ENTRIES;
@@ -522,11 +524,34 @@
                       | (update_hit.toa == read_toa_min)
                         & ({update_hit.row, update_hit.column} < {read_earliest_row, read_earliest_column});
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int i = 0; i < ENTRIES; i++) begin
-        column_min[i] <= '0;
-        column_max[i] <= '0;
+  // Each entry's fields have a clock gate, open in the cycles that update the entry, and its
+  // column range a second one, also open while a stopped entry is given its empty range. The
+  // enables stay behind the gates, so while scan_en holds every gate open the entries hold as before.
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
+    logic field_write;
+    logic range_write;
+    logic field_clk;
+    logic range_clk;
+
+    assign field_write = update_valid & update_select[i];
+    assign range_write = field_write | stopped[i] & ~fresh[i];
+
+    evc_clock_gate u_field_gate (
+      .clk(clk),
+      .enable(field_write),
+      .test_enable(scan_en),
+      .gated_clk(field_clk)
+    );
+
+    evc_clock_gate u_range_gate (
+      .clk(clk),
+      .enable(range_write),
+      .test_enable(scan_en),
+      .gated_clk(range_clk)
+    );
+
+    always_ff @(posedge field_clk or negedge rst_n) begin
+      if (!rst_n) begin
         row_min[i] <= '0;
         row_max[i] <= '0;
         toa_min[i] <= '0;
@@ -537,34 +562,51 @@
         hit_count[i] <= '0;
         earliest_row[i] <= '0;
         earliest_column[i] <= '0;
+      end else if (field_write) begin
+        row_min[i] <= next_row_min;
+        row_max[i] <= next_row_max;
+        toa_min[i] <= next_toa_min;
+        toa_max[i] <= next_toa_max;
+        sum_e[i] <= next_sum_e;
+        sum_ex[i] <= next_sum_ex;
+        sum_ey[i] <= next_sum_ey;
+        hit_count[i] <= next_count;
+        if (hit_earliest) begin
+          earliest_row[i] <= update_hit.row;
+          earliest_column[i] <= update_hit.column;
+        end
       end
+    end
+
+    always_ff @(posedge range_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        column_min[i] <= '0;
+        column_max[i] <= '0;
+      end else begin
+        if (field_write) begin
+          column_min[i] <= next_column_min;
+          column_max[i] <= next_column_max;
+        end
+        if (stopped[i] & ~fresh[i]) begin
+          column_min[i] <= '1;
+          column_max[i] <= '0;
+        end
+      end
+    end
+  end
+
+  // entry flags
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       size_full <= '0;
       any_late <= '0;
       any_zero_den <= '0;
     end else begin
       for (int i = 0; i < ENTRIES; i++) begin
         if (update_valid & update_select[i]) begin
-          column_min[i] <= next_column_min;
-          column_max[i] <= next_column_max;
-          row_min[i] <= next_row_min;
-          row_max[i] <= next_row_max;
-          toa_min[i] <= next_toa_min;
-          toa_max[i] <= next_toa_max;
-          sum_e[i] <= next_sum_e;
-          sum_ex[i] <= next_sum_ex;
-          sum_ey[i] <= next_sum_ey;
-          hit_count[i] <= next_count;
           size_full[i] <= next_size_full;
           any_late[i] <= read_late | update_hit.late;
           any_zero_den[i] <= read_zero_den | update_hit.zero_den;
-          if (hit_earliest) begin
-            earliest_row[i] <= update_hit.row;
-            earliest_column[i] <= update_hit.column;
-          end
-        end
-        if (stopped[i] & ~fresh[i]) begin
-          column_min[i] <= '1;
-          column_max[i] <= '0;
         end
       end
     end
diff -ruN a/rtl/evc_event_fifo.sv b/rtl/evc_event_fifo.sv
--- a/rtl/evc_event_fifo.sv
+++ b/rtl/evc_event_fifo.sv
@@ -14,7 +14,9 @@
   input  logic                    tx_rst_n,
   output logic [RECORD_WIDTH-1:0] tx_record_data,
   output logic                    tx_record_valid,
-  input  logic                    tx_record_ready
+  input  logic                    tx_record_ready,
+
+  input  logic                    scan_en
 );
 
   // The core reset asserts only between gated edges, so the write side takes it directly.
@@ -34,7 +36,8 @@
     .rd_rst_n(tx_rst_n),
     .rd_data(tx_record_data),
     .rd_valid(tx_record_valid),
-    .rd_ready(tx_record_ready)
+    .rd_ready(tx_record_ready),
+    .scan_en(scan_en)
   );
 
 endmodule
diff -ruN a/rtl/evc_hit_fifo.sv b/rtl/evc_hit_fifo.sv
--- a/rtl/evc_hit_fifo.sv
+++ b/rtl/evc_hit_fifo.sv
@@ -14,7 +14,9 @@
   input  logic                 rst_n,
   output logic [HIT_WIDTH-1:0] head_data,
   output logic                 head_valid,
-  input  logic                 head_ready
+  input  logic                 head_ready,
+
+  input  logic                 scan_en
 );
 
   // The core reset asserts only between gated edges, so the read side takes it directly.
@@ -34,7 +36,8 @@
     .rd_rst_n(rst_n),
     .rd_data(head_data),
     .rd_valid(head_valid),
-    .rd_ready(head_ready)
+    .rd_ready(head_ready),
+    .scan_en(scan_en)
   );
 
 endmodule
diff -ruN a/rtl/evc_reorder.sv b/rtl/evc_reorder.sv
--- a/rtl/evc_reorder.sv
+++ b/rtl/evc_reorder.sv
@@ -15,7 +15,9 @@
   output logic [COARSE_WIDTH-1:0] sorted_drain,
   output logic [HIT_WIDTH-1:0]    sorted_hit,
   output logic                    late_pulse,
-  output logic                    flush_pulse
+  output logic                    flush_pulse,
+
+  input  logic                    scan_en
 );
 
   localparam int BIN_WIDTH = $clog2(BINS);
@@ -249,31 +251,67 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bin_head <= '0;
-      bin_tail <= '0;
-      bin_fill <= '0;
       bin_filled <= '0;
     end else begin
       for (int index = 0; index < BINS; index++) begin
         if (write_select[index]) begin
           bin_filled[index] <= 1'b1;
-          if (needs_page) begin
-            bin_tail[index] <= alloc_page;
-            bin_fill[index] <= slot_t'(1);
-          end else begin
-            bin_fill[index] <= write_fill + 1'b1;
-          end
         end else if (read_last && drain_select[index]) begin
           bin_filled[index] <= 1'b0;
         end
+      end
+    end
+  end
 
-        if (write_bin_empty && write_select[index]) begin
-          bin_head[index] <= alloc_page;
-        end else if (read_page_done && !read_last && drain_select[index]) begin
-          bin_head[index] <= next_head;
+  // Each bin's tail and head have clock gates of their own, open in the cycles that write them.
+  // The enables stay behind the gates, so while scan_en holds every gate open the bins hold as before.
+  for (genvar index = 0; index < BINS; index++) begin : g_bin
+    logic tail_write;
+    logic head_write;
+    logic tail_clk;
+    logic head_clk;
+
+    assign tail_write = write_select[index];
+    assign head_write = (write_bin_empty && write_select[index])
+                      || (read_page_done && !read_last && drain_select[index]);
+
+    evc_clock_gate u_tail_gate (
+      .clk(clk),
+      .enable(tail_write),
+      .test_enable(scan_en),
+      .gated_clk(tail_clk)
+    );
+
+    evc_clock_gate u_head_gate (
+      .clk(clk),
+      .enable(head_write),
+      .test_enable(scan_en),
+      .gated_clk(head_clk)
+    );
+
+    always_ff @(posedge tail_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        bin_tail[index] <= '0;
+        bin_fill[index] <= '0;
+      end else if (tail_write) begin
+        if (needs_page) begin
+          bin_tail[index] <= alloc_page;
+          bin_fill[index] <= slot_t'(1);
+        end else begin
+          bin_fill[index] <= write_fill + 1'b1;
         end
       end
     end
+
+    always_ff @(posedge head_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        bin_head[index] <= '0;
+      end else if (write_bin_empty && write_select[index]) begin
+        bin_head[index] <= alloc_page;
+      end else if (read_page_done && !read_last && drain_select[index]) begin
+        bin_head[index] <= next_head;
+      end
+    end
   end
 
   // PAGE LINKS AND FREE LIST
@@ -291,20 +329,11 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      for (int page = 0; page < PAGES; page++) begin
-        page_link[page] <= page_t'(page + 1);
-      end
       free_head <= '0;
       free_count <= (PAGE_WIDTH + 1)'(PAGES);
       freed_valid <= 1'b0;
       freed_page <= '0;
     end else begin
-      for (int page = 0; page < PAGES; page++) begin
-        if (link_select[page]) begin
-          page_link[page] <= link_data;
-        end
-      end
-
       if (free_push) begin
         free_head <= freed_page;
         free_count <= free_count + 1'b1;
@@ -318,6 +347,26 @@
     end
   end
 
+  // Each page link has a clock gate of its own, open in the cycles that write it
+  for (genvar page = 0; page < PAGES; page++) begin : g_page
+    logic link_clk;
+
+    evc_clock_gate u_link_gate (
+      .clk(clk),
+      .enable(link_select[page]),
+      .test_enable(scan_en),
+      .gated_clk(link_clk)
+    );
+
+    always_ff @(posedge link_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        page_link[page] <= page_t'(page + 1);
+      end else if (link_select[page]) begin
+        page_link[page] <= link_data;
+      end
+    end
+  end
+
   // STORAGE
   logic [ADDRESS_WIDTH-1:0] write_address;
   logic [ADDRESS_WIDTH-1:0] read_address;
