diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -172,7 +172,7 @@
   logic [SUM_E_WIDTH-1:0]      sum_e [ENTRIES];
   logic [SUM_MOMENT_WIDTH-1:0] sum_ex [ENTRIES];
   logic [SUM_MOMENT_WIDTH-1:0] sum_ey [ENTRIES];
-  logic [15:0]                 hit_count [ENTRIES];
+  logic [6:0]                  hit_count [ENTRIES];  // at most 64, the slots
   entry_set_t                  size_full;      // count has reached 64
   logic [COORD_WIDTH-1:0]      earliest_row [ENTRIES];
   logic [COORD_WIDTH-1:0]      earliest_column [ENTRIES];
@@ -188,23 +188,26 @@
   entry_set_t                  slot_owner [SLOT_COUNT];  // slot_entry decoded
 
   // UPDATE STAGE REGISTERS
-  // The update stage adds either a hit or, during a merge, a whole entry read through the
-  // classifier's readout port, so its operand carries sums, a count and a ToA span.
+  // The update stage adds a hit, an entry merged into the joined one, or both. The merged entry
+  // is read through the classifier's readout port.
   logic                        update_valid;
   logic                        update_open;    // new cluster, not a join
-  logic                        update_merge;   // the operand is a merged entry
   entry_set_t                  update_select;
+  logic [INDEX_WIDTH-1:0]      update_index;
   entry_set_t                  fold_select;    // the joined entry, none for a new cluster
   entry_set_t                  fold_select_e;  // copies of fold_select for the sums
   entry_set_t                  fold_select_x;
   entry_set_t                  fold_select_y;
-  logic [SUM_E_WIDTH-1:0]      op_energy;
-  logic [SUM_MOMENT_WIDTH-1:0] op_ex;
-  logic [SUM_MOMENT_WIDTH-1:0] op_ey;
-  logic [15:0]                 op_count;
-  logic [TOA_WIDTH-1:0]        op_toa_min;
-  logic [TOA_WIDTH-1:0]        op_toa_max;
-  logic [COORD_WIDTH-1:0]      op_row;         // earliest pixel of the operand
+  entry_set_t                  fold_candidates; // the other entries that the hit matched
+  entry_set_t                  fold_second;    // the lowest of them
+  logic                        fold_any;
+  logic                        fold_more;      // more than one
+  logic                        op_valid;       // a hit, not a merge cycle alone
+  logic [ENERGY_WIDTH-1:0]     op_energy;
+  logic [MOMENT_WIDTH-1:0]     op_ex;
+  logic [MOMENT_WIDTH-1:0]     op_ey;
+  logic [TOA_WIDTH-1:0]        op_toa;
+  logic [COORD_WIDTH-1:0]      op_row;
   logic [COORD_WIDTH-1:0]      op_column;
   logic                        op_late;
   logic                        op_zero_den;
@@ -214,18 +217,35 @@
   entry_set_t                  live_stopped;
 
   // MERGE STATE
-  logic                        merge_check;    // the merge waits for the bound test
-  entry_set_t                  merge_candidates;
+  // The bound test runs in the update stage of the hit, where the entries stand as before it. The
+  // lowest other entry is added in that cycle with the hit, and from then on the table stage
+  // counts every merged entry as part of the joined one. Further entries are added one a cycle
+  // while the table holds.
+  logic                        merge_ok;
   logic                        merge_go;
+  logic                        merge_more;     // more than one other entry
+  logic                        merge_long;     // a merge that holds the table
+  entry_set_t                  merge_second;   // the other entry added with the hit
+  entry_set_t                  merging;        // every entry merged by the hit
+  logic                        merge_hold;     // the merged entry may end near a bound
   entry_set_t                  merge_pending;  // entries still to be added to the winner
-  entry_set_t                  merge_winner;
-  logic [INDEX_WIDTH-1:0]      merge_winner_index;
   entry_set_t                  merge_current;  // the entry read in this cycle
   logic                        merge_active;   // merge_pending is not empty
+  logic                        merge_continue; // the next cycle adds a pending entry
   logic                        merge_busy;
-
-  assign merge_busy = merge_check | merge_active | update_merge;
-  assign merge_go = merge_check & ~|((merge_candidates | merge_winner) & near);
+  logic                        second_valid;   // the readout port gives an operand
+  entry_set_t                  merge_read;     // the entry that the readout port reads for a merge
+  logic                        port_borrowed;  // merge_read is not empty
+
+  assign merge_ok = ~|((fold_candidates | fold_select) & near);
+  assign merge_go = fold_any & merge_ok;
+  assign merge_second = fold_second;
+  assign merge_more = fold_more;
+  assign merge_long = merge_go & merge_more;
+  assign merging = merge_go ? fold_candidates : '0;
+  assign merge_busy = merge_long | merge_active;
+  assign merge_continue = merge_long | merge_active & |(merge_pending & ~merge_current);
+  assign second_valid = merge_go | merge_active;
 
   // BEAT KIND
   logic                        is_hit;
@@ -237,29 +257,33 @@
   // CLOSE TEST
   // Span and sums are written one stage after the match, so the close test of the entry held in
   // the update stage also takes the held operand's latest toa.
+  // A quick merge's other entry reaches the joined entry's span only with the write, so the joined
+  // entry also takes that entry's stored latest toa.
   logic                        point_expired;
   logic [TOA_WIDTH-1:0]        point_gap;
+  logic                        merged_expired;
   entry_set_t                  forward;
   entry_set_t                  stale_valid;
+  entry_set_t                  stale_expired;
   entry_set_t                  expired;
   entry_set_t                  closing;
 
-  assign point_gap = drain_limit - op_toa_max;
+  assign point_gap = drain_limit - op_toa;
   assign point_expired = ~point_gap[TOA_WIDTH-1] & (point_gap != '0);
+  assign merged_expired = ~|(merging & ~stale_expired);
   assign forward = update_valid ? update_select : '0;
   assign stale_valid = ~(forward & {ENTRIES{update_open}});
 
   for (genvar i = 0; i < ENTRIES; i++) begin : g_expire
-    logic                 stale_expired;
     logic [TOA_WIDTH-1:0] gap;
 
     assign gap = drain_limit - toa_max[i];
-    assign stale_expired = ~gap[TOA_WIDTH-1] & (gap != '0);
-    assign expired[i] = (~stale_valid[i] | stale_expired) & (~forward[i] | point_expired);
+    assign stale_expired[i] = ~gap[TOA_WIDTH-1] & (gap != '0);
+    assign expired[i] = (~stale_valid[i] | stale_expired[i]) & (~forward[i] | point_expired & merged_expired);
   end
 
-  // Nothing closes while a merge is under way, because the winner's span is not yet complete
-  assign closing = merge_busy ? '0 : entry_open & ({ENTRIES{is_flush}} | {ENTRIES{beat_valid}} & expired);
+  // Nothing closes while a held merge is under way, because the winner's span is not yet complete
+  assign closing = merge_busy ? '0 : entry_open & ~merging & ({ENTRIES{is_flush}} | {ENTRIES{beat_valid}} & expired);
 
   // PIXEL MATCH
   // A slot is linked to a hit one pixel away or closer whose toa lies within the window of the
@@ -325,10 +349,13 @@
     end
   end
 
+  // A slot of the entry being merged already counts for the joined entry
+  entry_set_t                  touched_merged;
   entry_set_t                  match;
 
+  assign touched_merged = (touched & ~merging) | (|(touched & merging) ? update_select : '0);
   assign live_stopped = stopped & ~fresh;
-  assign match = is_hit ? touched & entry_open & ~expired & ~live_stopped : '0;
+  assign match = is_hit ? touched_merged & entry_open & ~merging & ~expired & ~live_stopped : '0;
 
   // PRIORITY SELECT
   entry_set_t                  join_winner;
@@ -345,14 +372,14 @@
   logic                        need_evict;
   logic                        need_slot;      // every slot is taken and none is about to be freed
   slot_set_t                   slot_freed;     // the slot is freed at the end of this cycle
-  logic                        do_merge;
   entry_set_t                  open_select;
   entry_set_t                  write_select;
   entry_set_t                  evict_select;
   logic                        any_free_slot;
 
-  // An entry is free again in the cycle in which the classifier takes it.
-  assign free = ~entry_open & (~entry_waiting | transfer_select) & ~merge_pending;
+  // An entry is free again in the cycle in which the classifier takes it or it is merged
+  assign free = (~entry_open | merging) & (~entry_waiting | transfer_select) & ~merge_pending
+              & ~(merge_go ? release_entry : '0);
 
   assign join_winner = lowest(match);
   assign target = lowest(free);
@@ -367,17 +394,15 @@
   // table stands still while it runs.
   logic                        table_ready;
 
-  assign table_ready = ~scan_active & ~merge_busy;
+  assign table_ready = ~scan_active & ~merge_busy & ~merge_hold;
   assign need_entry = is_hit & ~any_match;
   assign consume = beat_valid & table_ready & (~need_entry | any_free) & (~is_hit | any_free_slot);
-  assign need_slot = is_hit & ~any_free_slot & ~|slot_freed;
-  assign need_evict = (need_entry & (&entry_open) | need_slot) & ~any_closing & table_ready;
+  assign need_slot = is_hit & ~any_free_slot & ~|slot_freed & ~merge_go;
+  assign need_evict = (need_entry & (&(entry_open & ~merging)) | need_slot) & ~any_closing & table_ready;
 
-  // A hit that matches several entries joins the lowest, and in the next cycle the others are
-  // merged into it unless one of them is near a bound, where the merged span could pass half the
-  // ToA range. The stored fields then show every entry as it stood before the hit.
+  // A hit that matches several entries joins the lowest, and the others are merged into it unless
+  // one of them is near a bound, where the merged span could pass half the ToA range.
   assign merge_losers = match & ~join_winner;
-  assign do_merge = consume & |merge_losers;
 
   // A hit that joins an entry near its bound is followed by two empty cycles,
   // one while the hit is written and one while the entry's stop takes effect,
@@ -452,35 +477,42 @@
   end
 
   // MERGE SEQUENCE
-  // The beat that merges goes on as a join of the winner. Then the table takes no beat while the
-  // bound is tested, while the merged entries are read one a cycle through the readout port and
-  // added to the winner, and for one more cycle while the last addition is written.
+  // A hit that matched more than two entries holds the table while the others are read one a
+  // cycle through the readout port and added to the winner. The update stage keeps the winner's
+  // select through these cycles.
+  entry_set_t                  next_current;
+
+  assign next_current = merge_long ? lowest(fold_candidates & ~merge_second) : lowest(merge_pending & ~merge_current);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      merge_check <= 1'b0;
-      merge_candidates <= '0;
       merge_pending <= '0;
       merge_active <= 1'b0;
       merge_current <= '0;
-      merge_winner <= '0;
-      merge_winner_index <= '0;
     end else begin
-      merge_check <= do_merge;
-      if (do_merge) begin
-        merge_candidates <= merge_losers;
-        merge_winner <= join_winner;
-        merge_winner_index <= index_of(join_winner);
-      end
-      // The readout port's select takes merge_active from a register of its own
-      if (merge_go) begin
-        merge_pending <= merge_candidates;
-        merge_active <= |merge_candidates;
-        merge_current <= lowest(merge_candidates);
+      if (merge_long) begin
+        merge_pending <= fold_candidates & ~merge_second;
+        merge_active <= 1'b1;
       end else begin
         merge_pending <= merge_pending & ~merge_current;
         merge_active <= |(merge_pending & ~merge_current);
-        merge_current <= lowest(merge_pending & ~merge_current);
       end
+      merge_current <= next_current;
+    end
+  end
+
+  // The readout port's select for a merge comes from a register of its own, loaded with the next
+  // entry of a held merge or with the lowest other entry of a hit that the table takes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merge_read <= '0;
+      port_borrowed <= 1'b0;
+    end else if (merge_continue) begin
+      merge_read <= next_current;
+      port_borrowed <= 1'b1;
+    end else begin
+      merge_read <= slot_take ? lowest(merge_losers) : '0;
+      port_borrowed <= slot_take & |merge_losers;
     end
   end
 
@@ -491,15 +523,15 @@
   entry_set_t                  hold_select;
   logic [TOA_WIDTH-1:0]        readout_toa_max;
 
-  assign closed_valid = |entry_waiting & ~merge_active;
-  assign readout_select = merge_active ? merge_current : hold_valid ? hold_select : lowest(entry_waiting);
+  assign closed_valid = |entry_waiting & ~port_borrowed;
+  assign readout_select = port_borrowed ? merge_read : hold_valid ? hold_select : lowest(entry_waiting);
   assign transfer_select = (closed_ready & closed_valid) ? readout_select : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_valid <= 1'b0;
       hold_select <= '0;
-    end else if (!merge_active) begin
+    end else if (!port_borrowed) begin
       hold_valid <= closed_valid & ~closed_ready;
       hold_select <= readout_select;
     end
@@ -520,7 +552,7 @@
         closed_sum_e |= sum_e[i];
         closed_sum_ex |= sum_ex[i];
         closed_sum_ey |= sum_ey[i];
-        closed_count |= hit_count[i];
+        closed_count |= 16'(hit_count[i]);
         closed_size |= size_full[i] ? 6'd63 : hit_count[i][5:0];
         closed_toa |= toa_min[i];
         closed_row |= earliest_row[i];
@@ -532,7 +564,9 @@
 
   assign closed_late = |(readout_select & any_late);
   assign closed_zero_den = |(readout_select & any_zero_den);
-  assign closed_evicted = |(readout_select & entry_evicted);
+  // A merge that stops its entry writes the stop flag at the end of the cycle in which the held
+  // beat may close that entry, so the split flag also reads the stop flag, which a waiting entry keeps
+  assign closed_evicted = |(readout_select & (entry_evicted | stopped));
 
   // ENTRY FLAGS
   always_ff @(posedge clk or negedge rst_n) begin
@@ -541,7 +575,7 @@
       entry_waiting <= '0;
       entry_evicted <= '0;
     end else begin
-      entry_open <= (entry_open & ~closing & ~evict_select & ~(merge_go ? merge_candidates : '0)) | open_select;
+      entry_open <= (entry_open & ~closing & ~evict_select & ~merging) | open_select;
       entry_waiting <= (entry_waiting & ~transfer_select) | closing | evict_select;
       entry_evicted <= ((entry_evicted & ~open_select) | evict_select | stopped) & ~fresh;
     end
@@ -554,21 +588,25 @@
   // The release follows one cycle later, when the entry is no longer open and its slots no
   // longer match. A hit that finds no free slot while a release frees one waits for it. A stopped
   // entry is released in every cycle while it stays open, which frees nothing after the first.
-  // Stopped entries release nothing during a merge, so one owner test serves the release and the
-  // move.
+  // One owner test serves the release and the moves of a merge, which puts the releases off to
+  // the next cycle. An entry whose release waits is not free, so that no new hit of it is
+  // released. Stopped entries release nothing while a merge holds the table.
   entry_set_t                  release_entry;
   entry_set_t                  owner_test;
+  logic                        slot_moving;
   logic [INDEX_WIDTH-1:0]      write_index;
 
   assign write_index = index_of(write_select);
   assign slot_take = consume & is_hit;
-  assign owner_test = merge_active ? merge_pending : release_entry;
+  assign slot_moving = merge_go;
+  assign owner_test = merge_go ? merging : release_entry;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       release_entry <= '0;
     end else begin
-      release_entry <= closing | evict_select | (merge_busy ? '0 : stopped & entry_open & ~fresh);
+      release_entry <= (merge_go ? release_entry : '0) | closing | evict_select
+                     | (merge_busy ? '0 : stopped & entry_open & ~fresh);
     end
   end
 
@@ -579,7 +617,7 @@
 
     assign slot_load = is_hit & slot_target[s];
     assign slot_owned = |(slot_owner[s] & owner_test);
-    assign slot_freed[s] = slot_valid[s] & slot_owned & ~merge_active;
+    assign slot_freed[s] = slot_valid[s] & slot_owned & ~slot_moving;
 
     evc_clock_gate u_slot_gate (
       .clk(clk),
@@ -605,11 +643,11 @@
         slot_valid[s] <= 1'b0;
         slot_entry[s] <= '0;
       end else begin
-        slot_valid[s] <= (slot_take & slot_target[s]) | slot_valid[s] & ~(slot_owned & ~merge_active);
+        slot_valid[s] <= (slot_take & slot_target[s]) | slot_valid[s] & ~(slot_owned & ~slot_moving);
         if (slot_load) begin
           slot_entry[s] <= write_index;
-        end else if (slot_owned & merge_active) begin
-          slot_entry[s] <= merge_winner_index;
+        end else if (slot_owned & slot_moving) begin
+          slot_entry[s] <= update_index;
         end
       end
     end
@@ -618,64 +656,65 @@
   // UPDATE STAGE
   // The joined entry's select drives every field of all entries in the read mux, and the sums
   // take copies of it of their own, so that each copy drives a quarter of that load. The read,
-  // add and write back of a join must fit in one 8 ns cycle.
+  // add and write back of a join or a merge must fit in one 8 ns cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
       update_open <= 1'b0;
-      update_merge <= 1'b0;
       update_select <= '0;
+      update_index <= '0;
       fold_select <= '0;
       fold_select_e <= '0;
       fold_select_x <= '0;
       fold_select_y <= '0;
+      fold_candidates <= '0;
+      fold_second <= '0;
+      fold_any <= 1'b0;
+      fold_more <= 1'b0;
+      op_valid <= 1'b0;
       op_energy <= '0;
       op_ex <= '0;
       op_ey <= '0;
-      op_count <= '0;
-      op_toa_min <= '0;
-      op_toa_max <= '0;
+      op_toa <= '0;
       op_row <= '0;
       op_column <= '0;
       op_late <= 1'b0;
       op_zero_den <= 1'b0;
+    end else if (merge_continue) begin
+      update_valid <= 1'b1;
+      update_open <= 1'b0;
+      fold_candidates <= '0;
+      fold_second <= '0;
+      fold_any <= 1'b0;
+      fold_more <= 1'b0;
+      op_valid <= 1'b0;
+      op_energy <= '0;
+      op_ex <= '0;
+      op_ey <= '0;
+      op_late <= 1'b0;
+      op_zero_den <= 1'b0;
     end else begin
-      update_valid <= slot_take | merge_active;
-      update_open <= need_entry & ~merge_active;
-      update_merge <= merge_active;
-      if (merge_active) begin
-        update_select <= merge_winner;
-        fold_select <= merge_winner;
-        fold_select_e <= merge_winner;
-        fold_select_x <= merge_winner;
-        fold_select_y <= merge_winner;
-        op_energy <= closed_sum_e;
-        op_ex <= closed_sum_ex;
-        op_ey <= closed_sum_ey;
-        op_count <= closed_count;
-        op_toa_min <= closed_toa;
-        op_toa_max <= readout_toa_max;
-        op_row <= closed_row;
-        op_column <= closed_column;
-        op_late <= closed_late;
-        op_zero_den <= closed_zero_den;
-      end else begin
-        update_select <= write_select;
-        fold_select <= scan_active ? '0 : join_winner;
-        fold_select_e <= scan_active ? '0 : join_winner;
-        fold_select_x <= scan_active ? '0 : join_winner;
-        fold_select_y <= scan_active ? '0 : join_winner;
-        op_energy <= SUM_E_WIDTH'(beat_hit.energy);
-        op_ex <= SUM_MOMENT_WIDTH'(beat_hit.ex);
-        op_ey <= SUM_MOMENT_WIDTH'(beat_hit.ey);
-        op_count <= 16'd1;
-        op_toa_min <= beat_hit.toa;
-        op_toa_max <= beat_hit.toa;
-        op_row <= beat_hit.row;
-        op_column <= beat_hit.column;
-        op_late <= beat_hit.late;
-        op_zero_den <= beat_hit.zero_den;
-      end
+      update_valid <= slot_take;
+      update_open <= need_entry;
+      update_select <= write_select;
+      update_index <= write_index;
+      fold_select <= scan_active ? '0 : join_winner;
+      fold_select_e <= scan_active ? '0 : join_winner;
+      fold_select_x <= scan_active ? '0 : join_winner;
+      fold_select_y <= scan_active ? '0 : join_winner;
+      fold_candidates <= slot_take ? merge_losers : '0;
+      fold_second <= lowest(merge_losers);
+      fold_any <= slot_take & |merge_losers;
+      fold_more <= slot_take & |(merge_losers & ~lowest(merge_losers));
+      op_valid <= 1'b1;
+      op_energy <= beat_hit.energy;
+      op_ex <= beat_hit.ex;
+      op_ey <= beat_hit.ey;
+      op_toa <= beat_hit.toa;
+      op_row <= beat_hit.row;
+      op_column <= beat_hit.column;
+      op_late <= beat_hit.late;
+      op_zero_den <= beat_hit.zero_den;
     end
   end
 
@@ -687,8 +726,7 @@
   logic [SUM_E_WIDTH-1:0]      read_sum_e;
   logic [SUM_MOMENT_WIDTH-1:0] read_sum_ex;
   logic [SUM_MOMENT_WIDTH-1:0] read_sum_ey;
-  logic [15:0]                 read_count;
-  logic                        read_size_full;
+  logic [6:0]                  read_count;
   logic [COORD_WIDTH-1:0]      read_earliest_row;
   logic [COORD_WIDTH-1:0]      read_earliest_column;
   logic                        read_late;
@@ -723,60 +761,129 @@
     end
   end
 
-  assign read_size_full = |(fold_select & size_full);
   assign read_late = |(fold_select & any_late);
   assign read_zero_den = |(fold_select & any_zero_den);
 
   // new field values
   // Every hit of an entry that takes hits holds a slot, so a merge too gives at most 64 hits,
-  // which the sums hold exactly.
+  // which the sums and the count hold exactly. A merged entry comes from the readout port as a
+  // second operand.
   logic                        keep;           // join: fold into the fields read
-  logic                        hit_earliest;
+  logic [SUM_E_WIDTH-1:0]      second_sum_e;
+  logic [SUM_MOMENT_WIDTH-1:0] second_sum_ex;
+  logic [SUM_MOMENT_WIDTH-1:0] second_sum_ey;
+  logic [6:0]                  second_count;
+  logic                        second_late;
+  logic                        second_zero_den;
   logic [TOA_WIDTH-1:0]        next_toa_min;
   logic [TOA_WIDTH-1:0]        next_toa_max;
   logic [SUM_E_WIDTH-1:0]      next_sum_e;
   logic [SUM_MOMENT_WIDTH-1:0] next_sum_ex;
   logic [SUM_MOMENT_WIDTH-1:0] next_sum_ey;
-  logic [15:0]                 next_count;
+  logic [6:0]                  next_count;
   logic                        next_size_full;
   logic [COORD_WIDTH-1:0]      next_earliest_row;
   logic [COORD_WIDTH-1:0]      next_earliest_column;
 
   assign keep = ~update_open;
 
-  assign next_toa_min = (keep & ~earlier(op_toa_min, read_toa_min)) ? read_toa_min : op_toa_min;
-  assign next_toa_max = (keep & ~earlier(read_toa_max, op_toa_max)) ? read_toa_max : op_toa_max;
-
-  assign next_sum_e = read_sum_e + op_energy;
-  assign next_sum_ex = read_sum_ex + op_ex;
-  assign next_sum_ey = read_sum_ey + op_ey;
-  assign next_count = read_count + op_count;
-  assign next_size_full = read_size_full | (next_count[15:6] != '0);
+  assign second_sum_e = second_valid ? closed_sum_e : '0;
+  assign second_sum_ex = second_valid ? closed_sum_ex : '0;
+  assign second_sum_ey = second_valid ? closed_sum_ey : '0;
+  assign second_count = second_valid ? closed_count[6:0] : '0;
+  assign second_late = second_valid & closed_late;
+  assign second_zero_den = second_valid & closed_zero_den;
+
+  assign next_sum_e = read_sum_e + second_sum_e + SUM_E_WIDTH'(op_energy);
+  assign next_sum_ex = read_sum_ex + second_sum_ex + SUM_MOMENT_WIDTH'(op_ex);
+  assign next_sum_ey = read_sum_ey + second_sum_ey + SUM_MOMENT_WIDTH'(op_ey);
+  assign next_count = read_count + second_count + 7'(op_valid);
+  assign next_size_full = next_count[6];
+
+  // latest toa
+  // The three operands are compared in pairs side by side.
+  logic                        op_latest;
+  logic                        second_latest;
+
+  assign op_latest = op_valid & (~keep | earlier(read_toa_max, op_toa))
+                   & (~second_valid | earlier(readout_toa_max, op_toa));
+  assign second_latest = ~op_latest & second_valid & earlier(read_toa_max, readout_toa_max);
+  assign next_toa_max = op_latest ? op_toa : second_latest ? readout_toa_max : read_toa_max;
 
   // ENTRY GUARDS
   // An entry stops taking hits once it holds 63 hits or its ToA span covers four 4,096-count
   // pages. A stopped entry releases its slots, keeps its flag for the record and closes on its
-  // window.
-  for (genvar i = 0; i < ENTRIES; i++) begin : g_guard
-    logic [3:0]           pages;
+  // window. Both tests are made on the values written and kept in flags beside the fields, so that
+  // the merge's bound test reads a register.
+  logic [3:0]                  next_pages;
+  logic                        next_stopped;
+  logic                        next_near;
+
+  assign next_pages = next_toa_max[TOA_WIDTH-1 -: 4] - next_toa_min[TOA_WIDTH-1 -: 4];
+  assign next_stopped = next_size_full | (&next_count[5:0]) | next_pages[3] | next_pages[2];
+
+  // Two hits add at most 2 x 2,047 counts, so below two pages they cannot stop it
+  assign next_near = next_size_full | (&next_count[5:2]) & (|next_count[1:0]) | next_pages[3] | next_pages[2] | next_pages[1];
 
-    assign pages = toa_max[i][TOA_WIDTH-1 -: 4] - toa_min[i][TOA_WIDTH-1 -: 4];
-    assign stopped[i] = size_full[i] | (&hit_count[i][5:0]) | pages[3] | pages[2];
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_guard
     assign fresh[i] = update_valid & update_select[i] & update_open;
+  end
 
-    // Two hits add at most 2 x 2,047 counts, so below two pages they cannot stop it
-    assign near[i] = size_full[i] | (&hit_count[i][5:2]) & (|hit_count[i][1:0]) | pages[3] | pages[2] | pages[1];
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_size
+    assign size_full[i] = hit_count[i][6];
   end
 
   // earliest pixel, ties broken on row then column
-  assign hit_earliest = ~keep
-                      | earlier(op_toa_min, read_toa_min)
-                      | (op_toa_min == read_toa_min)
-                        & ({op_row, op_column} < {read_earliest_row, read_earliest_column});
-
-  // The select drives two fields rather than the enables of every entry's copy
-  assign next_earliest_row = hit_earliest ? op_row : read_earliest_row;
-  assign next_earliest_column = hit_earliest ? op_column : read_earliest_column;
+  function automatic logic pixel_earlier(input logic [TOA_WIDTH-1:0] toa, input logic [COORD_WIDTH-1:0] row,
+                                  input logic [COORD_WIDTH-1:0] column, input logic [TOA_WIDTH-1:0] other_toa,
+                                  input logic [COORD_WIDTH-1:0] other_row, input logic [COORD_WIDTH-1:0] other_column);
+    return earlier(toa, other_toa) | (toa == other_toa) & ({row, column} < {other_row, other_column});
+  endfunction
+
+  logic                        op_earliest;
+  logic                        second_earliest;
+
+  assign op_earliest = op_valid
+                     & (~keep | pixel_earlier(op_toa, op_row, op_column, read_toa_min, read_earliest_row, read_earliest_column))
+                     & (~second_valid | pixel_earlier(op_toa, op_row, op_column, closed_toa, closed_row, closed_column));
+  assign second_earliest = ~op_earliest & second_valid
+                         & pixel_earlier(closed_toa, closed_row, closed_column, read_toa_min, read_earliest_row, read_earliest_column);
+
+  // The select drives three fields rather than the enables of every entry's copy
+  assign next_toa_min = op_earliest ? op_toa : second_earliest ? closed_toa : read_toa_min;
+  assign next_earliest_row = op_earliest ? op_row : second_earliest ? closed_row : read_earliest_row;
+  assign next_earliest_column = op_earliest ? op_column : second_earliest ? closed_column : read_earliest_column;
+
+  // MERGE HOLD
+  // The table stage reads the merged entry's bounds only after the write, so a quick merge whose
+  // entry may end near a bound holds the next beat for one cycle, as a held merge does. The merged
+  // page difference is the largest page difference above the hit's page plus the largest below
+  // it, taken from the two entries read, which is faster than from the written span.
+  logic [3:0]                  hit_page;
+  logic [3:0]                  joined_above;
+  logic [3:0]                  joined_below;
+  logic [3:0]                  second_above;
+  logic [3:0]                  second_below;
+  logic                        above_one;
+  logic                        above_two;
+  logic                        below_one;
+  logic                        below_two;
+  logic                        merged_count_near;
+
+  assign hit_page = op_toa[TOA_WIDTH-1 -: 4];
+  assign joined_above = read_toa_max[TOA_WIDTH-1 -: 4] - hit_page;
+  assign joined_below = hit_page - read_toa_min[TOA_WIDTH-1 -: 4];
+  assign second_above = readout_toa_max[TOA_WIDTH-1 -: 4] - hit_page;
+  assign second_below = hit_page - closed_toa[TOA_WIDTH-1 -: 4];
+
+  // page differences of 1 to 7 and of 2 to 7
+  assign above_one = ~joined_above[3] & (joined_above != '0) | ~second_above[3] & (second_above != '0);
+  assign above_two = ~joined_above[3] & (|joined_above[2:1]) | ~second_above[3] & (|second_above[2:1]);
+  assign below_one = ~joined_below[3] & (joined_below != '0) | ~second_below[3] & (second_below != '0);
+  assign below_two = ~joined_below[3] & (|joined_below[2:1]) | ~second_below[3] & (|second_below[2:1]);
+
+  assign merged_count_near = next_count[6] | (&next_count[5:2]) & (|next_count[1:0]);
+  assign merge_hold = merge_go & ~merge_more & (above_two | below_two | above_one & below_one | merged_count_near);
 
   // Each entry's fields have a clock gate, open in the cycles that update the entry. The enable
   // stays behind the gate, so while scan_en holds every gate open the entries hold as before.
@@ -819,15 +926,17 @@
   // entry flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      size_full <= '0;
       any_late <= '0;
       any_zero_den <= '0;
+      stopped <= '0;
+      near <= '0;
     end else begin
       for (int i = 0; i < ENTRIES; i++) begin
         if (update_valid & update_select[i]) begin
-          size_full[i] <= next_size_full;
-          any_late[i] <= read_late | op_late;
-          any_zero_den[i] <= read_zero_den | op_zero_den;
+          stopped[i] <= next_stopped;
+          near[i] <= next_near;
+          any_late[i] <= read_late | second_late | op_late;
+          any_zero_den[i] <= read_zero_den | second_zero_den | op_zero_den;
         end
       end
     end
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -951,46 +951,49 @@
   // HITS_IN is read twice through the ring. clk_cfg runs at a whole number of core periods
   // (ring_period), so both reads are taken at the same phase of clk_core and the window is exact.
   // Under +cfg_ns (the power replay) that need not hold, and the figure is then only near.
-  task automatic measure_hit_rate();
-    logic [31:0] first_count;
-    logic [31:0] second_count;
-    int first_ports;
-    int second_ports;
-    real cycles;
-    real rate;
+  // The cycles are the rising clk_core edges counted between the two strobes, which the window's
+  // length in core periods must equal: clk_core ran throughout and the window holds whole cycles.
+  task automatic count_hits_in(input string label, input realtime least, output int hits, output int counted,
+                               output realtime from, output realtime to);
     realtime span;
-    int counted;
     int gap;
-    first_ports = accepted_total;
     queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
     queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
-    // a window of at least 36 us at any ring period: gap + 2 frames of 81 ring cycles
-    gap = int'($ceil(36000.0 / (81.0 * 2.0 * cfg_half))) - 2;
+    // a window of at least the given length at any ring period: gap + 2 frames of 81 ring cycles
+    gap = int'($ceil(least / (81.0 * 2.0 * cfg_half))) - 2;
     if (gap < 1) gap = 1;
     repeat (gap) queue_frame(OP_NOP, 13'd0, 64'd0);
     queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
     queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
     queue_frame(OP_NOP, 13'd0, 64'd0);
     ring_send();
-    second_ports = accepted_total;
-    first_count = ring_result[2][31:0];
-    second_count = ring_result[gap + 4][31:0];
-    // Mhit/s = hits / cycles * 1000 / period_ns, with the bench's own core period. The cycles are
-    // the rising clk_core edges counted between the two strobes, which the window's length in
-    // core periods must equal: clk_core ran throughout and the window holds whole cycles.
-    span = ring_result_time[gap + 2] - ring_result_time[0];
-    counted = edges_between(core_edge_time, ring_result_time[0], ring_result_time[gap + 2]);
-    cycles = real'(counted);
-    rate = real'(second_count - first_count) / cycles * 1000.0 / core_period();
-    $display("hit rate: %0d hits taken in %0d core cycles of %0.3f ns (window %0.1f ns, %0.3f periods), about %0d accepted at the ports",
-             second_count - first_count, counted, core_period(), span, span / core_period(), second_ports - first_ports);
-    if (magnitude(span / core_period() - cycles) > 0.001) begin
+    hits = int'(ring_result[gap + 4][31:0] - ring_result[2][31:0]);
+    from = ring_result_time[0];
+    to = ring_result_time[gap + 2];
+    span = to - from;
+    counted = edges_between(core_edge_time, from, to);
+    if (magnitude(span / core_period() - real'(counted)) > 0.001) begin
       if (2.0 * cfg_half == ring_period())
-        fail($sformatf("hit rate: the window of %0.3f ns is not the %0d core cycles counted in it", span, counted));
+        fail($sformatf("%s: the window of %0.3f ns is not the %0d core cycles counted in it", label, span, counted));
       else
-        $display("hit rate: note: the ring period %0.1f ns is no whole number of core periods, so the window is not exact",
-                 2.0 * cfg_half);
+        $display("%s: note: the ring period %0.1f ns is no whole number of core periods, so the window is not exact",
+                 label, 2.0 * cfg_half);
     end
+  endtask
+
+  task automatic measure_hit_rate();
+    int first_ports;
+    int hits;
+    int counted;
+    realtime from;
+    realtime to;
+    real rate;
+    first_ports = accepted_total;
+    count_hits_in("hit rate", 36000.0, hits, counted, from, to);
+    // Mhit/s = hits / cycles * 1000 / period_ns, with the bench's own core period
+    rate = real'(hits) / real'(counted) * 1000.0 / core_period();
+    $display("hit rate: %0d hits taken in %0d core cycles of %0.3f ns (window %0.1f ns, %0.3f periods), about %0d accepted at the ports",
+             hits, counted, core_period(), to - from, (to - from) / core_period(), accepted_total - first_ports);
     $display("FIGURE hit_rate_mhits %0.2f", rate);
   endtask
 
@@ -4514,7 +4517,8 @@
   // one cluster in every order, through a merge where the middle pixel comes last. A diagonal track
   // and a second electron at (14, 94), which touches none of the track's pixels, stay two clusters
   // wherever the electron falls in the order. Further groups link an entry near the hit guard to
-  // another, and evict around an entry that the guard has stopped.
+  // another, evict around an entry that the guard has stopped, and merge two entries into one that
+  // the guard stops and the next beat closes.
   localparam int LINK_TOT = 100;
   localparam int LINK_ROW_TOA = 9010;
   localparam int LINK_TRACK_TOA = 9210;
@@ -4528,6 +4532,13 @@
   localparam logic [63:0] LINK_HOT_ALONE_RECORD = 64'h0f45f50930af0320;  // 61 hits of (50, 94)
   localparam logic [63:0] LINK_LONE_RECORD = 64'h0040190930af0340;       // (52, 94)
   localparam logic [63:0] LINK_PAIR_RECORD = 64'h0080320930af0338;       // (52, 94) and (51, 94)
+  localparam int LINK_SPLIT_TOA = 9808;    // the first count of a bin
+  localparam int LINK_SPLIT_COLUMN = 20;
+  localparam int LINK_SPLIT_ROW = 64;
+  localparam int LINK_SPLIT_PART = 31;     // pixels of each entry before the link
+  // The centroid (21, 79) lies more than half a pixel from the earliest pixel (20, 64) on both axes,
+  // so the entry point is clamped to (16 x 20 + 8, 16 x 64 + 8).
+  localparam logic [63:0] LINK_SPLIT_RECORD = 64'h8fc6270994204148;      // 63 hits, split
 
   function automatic string pixels_text(int column [$], int row [$]);
     string text;
@@ -4553,8 +4564,9 @@
     return make_record(split ? 1 << FLAG_SPLIT : 0, hits, hits * LINK_TOT, 16'(toa), 16 * row, 16 * column);
   endfunction
 
+  // With stop_expected set, one record of 63 hits must arrive, and with the split flag.
   task automatic link_group(int column [$], int row [$], int toa [$], logic [63:0] expected [$], int merges,
-                            int evictions = 0, string name = "");
+                            int evictions = 0, string name = "", bit stop_expected = 1'b0);
     string label;
     string text [$];
     logic [63:0] none [$];
@@ -4562,6 +4574,7 @@
     int merges_before;
     int evictions_before;
     int table_cycles;
+    int stopped_records;
     label = name != "" ? {"link, ", name} : {"link, order ", pixels_text(column, row)};
     first = accepted_ids.size();
     merges_before = model.merges;
@@ -4592,6 +4605,20 @@
     text.delete();
     if (compare_records(expected, received, text) != 0)
       foreach (text[i]) fail({label, ": ", text[i]});
+
+    // the stopped entry's split flag
+    if (stop_expected) begin
+      stopped_records = 0;
+      foreach (received[i])
+        if (record_size(received[i]) == HITS_MAX) begin
+          stopped_records++;
+          if (!received[i][60 + FLAG_SPLIT])
+            fail($sformatf("%s: record %s of %0d hits has the split flag clear", label, record_text(received[i]),
+                           HITS_MAX));
+        end
+      if (stopped_records != 1)
+        fail($sformatf("%s: %0d records of %0d hits received, one expected", label, stopped_records, HITS_MAX));
+    end
     compare_records_now(label, 0, none);
   endtask
 
@@ -4610,6 +4637,12 @@
     load_pixel(14, 94, identity);
     for (int c = 50; c <= 52; c++) load_pixel(c, 94, identity);
     for (int c = 60; c <= 72; c += 2) load_pixel(c, LINK_STOP_ROW, identity);
+    /* verilator unroll_disable */
+    for (int r = LINK_SPLIT_ROW; r < LINK_SPLIT_ROW + LINK_SPLIT_PART; r++) begin
+      load_pixel(LINK_SPLIT_COLUMN, r, identity);
+      load_pixel(LINK_SPLIT_COLUMN + 2, r, identity);
+    end
+    load_pixel(LINK_SPLIT_COLUMN + 1, LINK_SPLIT_ROW + LINK_SPLIT_PART / 2, identity);
     configure(0, 65535, 4);
     set_ctrl(CTRL_CORE_CLK_EN);
 
@@ -4716,9 +4749,173 @@
                    link_pixel_record(66, LINK_STOP_ROW, LINK_STOP_TOA, 1, 0)};
       link_group(column, row, toa, expected, 0, 1, "a pixel slot wanted beside a stopped entry");
     end
+
+    // MERGE TO THE HIT GUARD, CLOSED AT ONCE
+    // W (column 20, rows 64 to 94) and L (column 22, the same rows) open entries 0 and 1 with 31
+    // hits each at one ToA, and (21, 79) links them last. The merged entry holds 63 hits and stops,
+    // and the next beat closes it: the idle flush in the first group, a MARK of the next bin in the
+    // second.
+    // The drain reads the group's bin one hit a cycle. Its idle time has passed by then, so the flush
+    // is due once the bin is empty and leaves in the cycle after the linking hit. In the second group
+    // a hit of (52, 94) eight bins later, sent last, moves the window start to the bin after the
+    // group's: the drain reads the group at once, moves to that empty bin in the cycle that reads the
+    // linking hit, and the MARK leaves in the next cycle. The units after the reorder buffer keep
+    // beats back to back, and the table holds the beat after a merge that leaves 61 hits or more for
+    // one cycle, so the closing beat meets the table in the cycle right after the linking hit's
+    // update. The ports cannot show that cycle, which follows from the drain and the hold.
+    /* verilator unroll_disable */
+    for (int variant = 0; variant < 2; variant++) begin
+      int column [$];
+      int row [$];
+      int toa [$];
+      int mark_toa;
+      logic [63:0] expected [$];
+      column.delete();
+      row.delete();
+      toa.delete();
+      for (int r = LINK_SPLIT_ROW; r < LINK_SPLIT_ROW + LINK_SPLIT_PART; r++)
+        link_add(column, row, toa, LINK_SPLIT_COLUMN, r, LINK_SPLIT_TOA);
+      for (int r = LINK_SPLIT_ROW; r < LINK_SPLIT_ROW + LINK_SPLIT_PART; r++)
+        link_add(column, row, toa, LINK_SPLIT_COLUMN + 2, r, LINK_SPLIT_TOA);
+      link_add(column, row, toa, LINK_SPLIT_COLUMN + 1, LINK_SPLIT_ROW + LINK_SPLIT_PART / 2, LINK_SPLIT_TOA);
+      expected = '{LINK_SPLIT_RECORD};
+      if (variant == 1) begin
+        mark_toa = LINK_SPLIT_TOA + (REORDER_WINDOW << BIN_SHIFT);
+        link_add(column, row, toa, 52, 94, mark_toa);
+        expected.push_back(link_pixel_record(52, 94, mark_toa, 1, 0));
+      end
+      link_group(column, row, toa, expected, 1, 0,
+                 variant == 0 ? "63 hits by a merge, then the flush" : "63 hits by a merge, then a mark", 1'b1);
+    end
     check_counters("link");
   endtask
 
+  // MERGE RATE
+  // Groups of three hits, group j on hit port j mod 4, with every port offering at each clk_ro edge.
+  // With s = j mod 24, hits (5s, 20) and (5s, 22) open two entries, and (5s + 1, 21), which touches
+  // both, joins the lower and merges the other, so each group merges once and gives one record.
+  // Groups follow each other five columns and 3 counts apart, and a pixel comes back after 72
+  // counts, so no two groups link at TW = 4. The table must still take one hit a core cycle.
+  localparam int MERGE_RATE_GROUPS = 2500;
+  localparam int MERGE_RATE_PLACES = 24;
+  localparam int MERGE_RATE_TOT = 100;
+  localparam int MERGE_RATE_TOA = 1000;
+  localparam int MERGE_RATE_TOA_STEP = 3;
+  localparam int MERGE_RATE_CLUSTER_WINDOW = 4;
+  localparam logic [63:0] MERGE_RATE_FIRST_RECORD = 64'h00c04b00fa0a4005;
+
+  // HITS_IN counts at the merge, ahead of the reorder buffer, which holds up to 1,024 hits. A table
+  // slower than the merge fills the buffer at the difference of their rates, and HITS_IN follows
+  // the table only once the buffer is full, after about 2,048 hits when the table takes half of
+  // them. The window opens after 2,400 hits and ends well before the last hit at the full rate. A
+  // table a little slower than one hit a cycle would not fill the buffer within the run, so the
+  // hits of the records sent in the window, which have left the table, must keep the rate too.
+  localparam int MERGE_RATE_SETTLE_HITS = 2400;
+  localparam int MERGE_RATE_CYCLES = 3000;
+  localparam real MERGE_RATE_LEAST = 0.99;  // hits per core cycle
+
+  // Three hits of energy 100 with (5s, 20) as the earliest pixel, the lower row deciding. The
+  // centroid row 21 lies a whole pixel from row 20, so entry_y is clamped to 16 x 20 + 8, and the
+  // centroid column 5s + 1/3 gives entry_x 16 x 5s + 5.
+  function automatic logic [63:0] merge_rate_record(int group);
+    int column;
+    column = 5 * (group % MERGE_RATE_PLACES);
+    return make_record(0, 3, 3 * MERGE_RATE_TOT, 16'(MERGE_RATE_TOA + MERGE_RATE_TOA_STEP * group), 16 * 20 + 8,
+                       16 * column + 5);
+  endfunction
+
+  task automatic test_merge_rate();
+    logic [63:0] identity;
+    logic [39:0] first_words [6];
+    logic [63:0] expected [$];
+    logic [63:0] none [$];
+    string text [$];
+    int first_id;
+    int first_accept;
+    int edges;
+    int hits;
+    int counted;
+    int record_hits;
+    realtime from;
+    realtime to;
+    real rate;
+    real record_rate;
+    identity = make_coef(0, 256, 0, 0);
+    first_words = '{40'h00506403e8, 40'h00586403e8, 40'h02546403e8, 40'h0a506403eb, 40'h0a586403eb, 40'h0c546403eb};
+    start_run(ring_period(), 1_000_000.0);
+    // every pixel of the test
+    /* verilator unroll_disable */
+    for (int s = 0; s < MERGE_RATE_PLACES; s++) begin
+      load_pixel(5 * s, 20, identity);
+      load_pixel(5 * s, 22, identity);
+      load_pixel(5 * s + 1, 21, identity);
+    end
+    core_write(CORE_WINDOW, MERGE_RATE_CLUSTER_WINDOW);
+    set_ctrl(CTRL_CORE_CLK_EN);
+
+    // all four ports open
+    edges = 0;
+    while (ready_bits() !== 4'hf && edges < 100) begin
+      @(posedge clk_ro);
+      edges++;
+    end
+    if (ready_bits() !== 4'hf) begin
+      fail($sformatf("merge rate: hit ports ready %b 100 clk_ro cycles after the core clock was enabled", ready_bits()));
+      finish_run();
+    end
+
+    // GROUPS
+    first_id = hit_word_of.size();
+    first_accept = accepted_total;
+    /* verilator unroll_disable */
+    for (int j = 0; j < MERGE_RATE_GROUPS; j++) begin
+      int column;
+      longint toa;
+      column = 5 * (j % MERGE_RATE_PLACES);
+      toa = longint'(MERGE_RATE_TOA + MERGE_RATE_TOA_STEP * j);
+      void'(new_hit(column, 20, MERGE_RATE_TOT, toa, j % 4));
+      void'(new_hit(column, 22, MERGE_RATE_TOT, toa, j % 4));
+      void'(new_hit(column + 1, 21, MERGE_RATE_TOT, toa, j % 4));
+      expected.push_back(merge_rate_record(j));
+    end
+    foreach (first_words[i])
+      expect_equal($sformatf("merge rate: word of hit %0d", i), hit_word_of[first_id + i], first_words[i]);
+    expect_equal("merge rate: record of group 0", expected[0], MERGE_RATE_FIRST_RECORD);
+
+    // RATE IN STEADY STATE
+    wait (accepted_total >= first_accept + MERGE_RATE_SETTLE_HITS);
+    count_hits_in("merge rate", real'(MERGE_RATE_CYCLES) * core_period(), hits, counted, from, to);
+    if (queued_hits() == 0) fail("merge rate: the hit ports ran out of hits before the window closed");
+    record_hits = 0;
+    foreach (received[i]) if (received_time[i] > from && received_time[i] <= to) record_hits += record_size(received[i]);
+    rate = real'(hits) / real'(counted);
+    record_rate = real'(record_hits) / real'(counted);
+    $display("merge rate: %0d hits taken in %0d core cycles (window %0.1f ns), %0d hits in the records sent meanwhile",
+             hits, counted, to - from, record_hits);
+    $display("FIGURE merge_rate_hits_per_cycle %0.3f", rate);
+    if (rate > 1.0) fail($sformatf("merge rate: %0d hits taken in %0d core cycles, more than one a cycle", hits, counted));
+    if (rate < MERGE_RATE_LEAST)
+      fail($sformatf("merge rate: %0.4f hits taken per core cycle, at least %0.2f expected", rate, MERGE_RATE_LEAST));
+    if (record_rate < MERGE_RATE_LEAST)
+      fail($sformatf("merge rate: %0.4f hits per core cycle in the records sent, at least %0.2f expected", record_rate,
+                     MERGE_RATE_LEAST));
+
+    // RECORDS AND COUNTERS
+    wait_quiet("merge rate");
+    model_segment(1);
+    if (model.merges != MERGE_RATE_GROUPS)
+      fail($sformatf("merge rate: the model merged %0d entries, one for each of the %0d groups expected", model.merges,
+                     MERGE_RATE_GROUPS));
+    if (model.evictions != 0) fail($sformatf("merge rate: the model evicted %0d entries", model.evictions));
+    if (compare_records(expected, model.records, text) != 0)
+      foreach (text[i]) fail({"merge rate: model, ", text[i]});
+    text.delete();
+    if (compare_records(expected, received, text) != 0)
+      foreach (text[i]) fail({"merge rate: ", text[i]});
+    compare_records_now("merge rate", 0, none);
+    check_counters("merge rate");
+  endtask
+
   // +test may name several tests, separated by commas, which run one after the other in one
   // simulation, each from its own chip reset, so that a new case needs no run of its own.
   function automatic void split_tests(string text, ref string names [$]);
@@ -4805,6 +5002,7 @@
         "energy": test_energy();
         "order": test_order();
         "link": test_link();
+        "merge_rate": test_merge_rate();
         default: fail({"no test named ", test_name});
       endcase
     end
