diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -45,6 +45,7 @@
   localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CLUSTER_ENTRIES - 1);
 
   localparam int SLOT_COUNT = PIXEL_SLOTS;
+  localparam int MERGE_SETS = 4;  // merges whose parts wait at once
 
   typedef logic [ENTRIES-1:0] entry_set_t;
   typedef logic [SLOT_COUNT-1:0] slot_set_t;
@@ -79,6 +80,20 @@
     return set & ~below;
   endfunction
 
+  // four or more members of a set, counted in pairs with the count held at four
+  function automatic logic four_or_more(input entry_set_t set);
+    logic [2:0] level [32];
+    for (int i = 0; i < 32; i++) begin
+      level[i] = {2'b00, (i < ENTRIES) ? set[i % ENTRIES] : 1'b0};
+    end
+    for (int width = 32; width > 1; width = width / 2) begin
+      for (int i = 0; i < width / 2; i++) begin
+        level[i] = (level[2 * i] + level[2 * i + 1] > 3'd4) ? 3'd4 : level[2 * i] + level[2 * i + 1];
+      end
+    end
+    return level[0] == 3'd4;
+  endfunction
+
   // index of a one-hot set
   function automatic logic [INDEX_WIDTH-1:0] index_of(input entry_set_t set);
     logic [INDEX_WIDTH-1:0] index;
@@ -178,6 +193,7 @@
   logic [COORD_WIDTH-1:0]      earliest_column [ENTRIES];
   entry_set_t                  any_late;
   entry_set_t                  any_zero_den;
+  entry_set_t                  one_page;       // tmin and tmax lie in one 4,096-count page
 
   // PIXEL SLOTS
   slot_set_t                   slot_valid;
@@ -189,20 +205,24 @@
 
   // UPDATE STAGE REGISTERS
   // The update stage adds a hit, an entry merged into the joined one, or both. The merged entry
-  // is read through the classifier's readout port.
+  // is read through the classifier's readout port. In a cycle without a join it may instead add
+  // a waiting part to its root (see PARTS), beside a new cluster's write.
   logic                        update_valid;
   logic                        update_open;    // new cluster, not a join
   entry_set_t                  update_select;
   logic [INDEX_WIDTH-1:0]      update_index;
   entry_set_t                  fold_select;    // the joined entry, none for a new cluster
-  entry_set_t                  fold_select_e;  // copies of fold_select for the sums
-  entry_set_t                  fold_select_x;
-  entry_set_t                  fold_select_y;
+  entry_set_t                  read_select;    // the entry read: the joined one or a part's root
+  entry_set_t                  read_select_e;  // copies of read_select for the sums
+  entry_set_t                  read_select_x;
+  entry_set_t                  read_select_y;
   entry_set_t                  fold_candidates; // the other entries that the hit matched
   entry_set_t                  fold_second;    // the lowest of them
   logic                        fold_any;
   logic                        fold_more;      // more than one
-  logic                        op_valid;       // a hit, not a merge cycle alone
+  logic                        part_valid;     // a part is added to its root
+  entry_set_t                  part_root;      // that root
+  logic                        op_add;         // the hit goes through the adders
   logic [ENERGY_WIDTH-1:0]     op_energy;
   logic [MOMENT_WIDTH-1:0]     op_ex;
   logic [MOMENT_WIDTH-1:0]     op_ey;
@@ -219,33 +239,90 @@
   // MERGE STATE
   // The bound test runs in the update stage of the hit, where the entries stand as before it. The
   // lowest other entry is added in that cycle with the hit, and from then on the table stage
-  // counts every merged entry as part of the joined one. Further entries are added one a cycle
-  // while the table holds.
+  // counts every merged entry as part of the joined one. Further merged entries become parts of
+  // the joined entry, its root, and are added to it in later cycles while the table goes on.
   logic                        merge_ok;
   logic                        merge_go;
   logic                        merge_more;     // more than one other entry
-  logic                        merge_long;     // a merge that holds the table
   entry_set_t                  merge_second;   // the other entry added with the hit
   entry_set_t                  merging;        // every entry merged by the hit
+  entry_set_t                  merge_parts;    // the merged entries that become parts
   logic                        merge_hold;     // the merged entry may end near a bound
-  entry_set_t                  merge_pending;  // entries still to be added to the winner
-  entry_set_t                  merge_current;  // the entry read in this cycle
-  logic                        merge_active;   // merge_pending is not empty
-  logic                        merge_continue; // the next cycle adds a pending entry
-  logic                        merge_busy;
+  logic                        wide_hold;      // parts span more than the hit's page
   logic                        second_valid;   // the readout port gives an operand
   entry_set_t                  merge_read;     // the entry that the readout port reads for a merge
   logic                        port_borrowed;  // merge_read is not empty
 
   assign merge_ok = ~|((fold_candidates | fold_select) & near);
   assign merge_go = fold_any & merge_ok;
-  assign merge_second = fold_second;
+  assign merge_second = merge_go ? fold_second : '0;
   assign merge_more = fold_more;
-  assign merge_long = merge_go & merge_more;
   assign merging = merge_go ? fold_candidates : '0;
-  assign merge_busy = merge_long | merge_active;
-  assign merge_continue = merge_long | merge_active & |(merge_pending & ~merge_current);
-  assign second_valid = merge_go | merge_active;
+  assign merge_parts = merging & ~merge_second;
+  assign second_valid = merge_go | part_valid;
+
+  // PARTS
+  // A set holds the parts of one merge and their root. A part keeps its fields, and its root's
+  // span test, close and eviction wait for it. Parts are added one a cycle through the readout
+  // port, in a cycle whose update stage joins no other entry. Beside a new cluster the part's sum
+  // goes to its root over the bus of the other bank (even or odd index), so a new cluster is
+  // opened in the other bank when it can be.
+  entry_set_t                  set_parts [MERGE_SETS];
+  logic [INDEX_WIDTH-1:0]      set_root [MERGE_SETS];
+  logic [MERGE_SETS-1:0]       set_hold;       // the set holds the table until it is empty
+  logic [MERGE_SETS-1:0]       set_busy;
+  logic [MERGE_SETS-1:0]       set_new;        // the set that a merge with parts takes
+  entry_set_t                  set_root_select [MERGE_SETS];
+  entry_set_t                  part_now;       // the part added in this cycle
+  entry_set_t                  parts;          // every waiting part
+  entry_set_t                  roots;          // every root with a waiting part
+  entry_set_t                  roots_live;     // roots with a part that has not expired
+  logic                        parts_any;
+  logic                        parts_due;      // parts wait, or a merge in this cycle leaves some
+  entry_set_t                  roots_waiting;  // roots with a part after this cycle
+  entry_set_t                  roots_due;
+  logic                        hold_parts;
+  logic                        set_ready;      // a merge with parts finds a free set
+
+  // lowest set bit of a set of sets
+  function automatic logic [MERGE_SETS-1:0] lowest_set(input logic [MERGE_SETS-1:0] sets);
+    logic [MERGE_SETS-1:0] below;
+    below = {sets[MERGE_SETS-2:0], 1'b0};
+    for (int step = 1; step < MERGE_SETS; step = step * 2) begin
+      below = below | (below << step);
+    end
+    return sets & ~below;
+  endfunction
+
+  assign part_now = part_valid ? merge_read : '0;
+
+  for (genvar k = 0; k < MERGE_SETS; k++) begin : g_set_state
+    assign set_busy[k] = |set_parts[k];
+
+    for (genvar i = 0; i < ENTRIES; i++) begin : g_root
+      assign set_root_select[k][i] = set_busy[k] & (set_root[k] == INDEX_WIDTH'(i));
+    end
+  end
+
+  always_comb begin
+    parts = '0;
+    roots = '0;
+    roots_live = '0;
+    roots_waiting = (merge_go & merge_more) ? update_select : '0;
+    for (int k = 0; k < MERGE_SETS; k++) begin
+      parts |= set_parts[k];
+      roots |= set_root_select[k];
+      roots_live |= |(set_parts[k] & ~stale_expired) ? set_root_select[k] : '0;
+      roots_waiting |= |(set_parts[k] & ~part_now) ? set_root_select[k] : '0;
+    end
+  end
+
+  assign parts_any = |parts;
+  assign parts_due = parts_any | merge_go & merge_more;
+  assign roots_due = roots | ((merge_go & merge_more) ? update_select : '0);
+  assign hold_parts = |(set_hold & set_busy);
+  assign set_new = (merge_go & merge_more) ? lowest_set(~set_busy) : '0;
+  assign set_ready = |(~set_busy & ~set_new);
 
   // BEAT KIND
   logic                        is_hit;
@@ -279,11 +356,13 @@
 
     assign gap = drain_limit - toa_max[i];
     assign stale_expired[i] = ~gap[TOA_WIDTH-1] & (gap != '0);
-    assign expired[i] = (~stale_valid[i] | stale_expired[i]) & (~forward[i] | point_expired & merged_expired);
+    assign expired[i] = (~stale_valid[i] | stale_expired[i]) & (~forward[i] | point_expired & merged_expired)
+                      & ~roots_live[i];
   end
 
-  // Nothing closes while a held merge is under way, because the winner's span is not yet complete
-  assign closing = merge_busy ? '0 : entry_open & ~merging & ({ENTRIES{is_flush}} | {ENTRIES{beat_valid}} & expired);
+  // A root closes only after its last part is added, because its sums are not yet complete. It is
+  // expired meanwhile and takes no hit, so the later close changes no cluster.
+  assign closing = entry_open & ~merging & ~roots_due & ({ENTRIES{is_flush}} | {ENTRIES{beat_valid}} & expired);
 
   // PIXEL MATCH
   // A slot is linked to a hit one pixel away or closer whose toa lies within the window of the
@@ -377,12 +456,13 @@
   entry_set_t                  evict_select;
   logic                        any_free_slot;
 
-  // An entry is free again in the cycle in which the classifier takes it or it is merged
-  assign free = (~entry_open | merging) & (~entry_waiting | transfer_select) & ~merge_pending
-              & ~(merge_go ? release_entry : '0);
+  // An entry is free again in the cycle in which the classifier takes it, it is merged with the
+  // hit or it is added to its root as a part
+  assign free = (~entry_open | merge_second) & (~entry_waiting | transfer_select) & ~merge_parts
+              & ~(parts & ~part_now) & ~(merge_go ? release_entry : '0);
 
   assign join_winner = lowest(match);
-  assign target = lowest(free);
+  assign target = (|(free & steer_bank)) ? lowest(free & steer_bank) : lowest(free);
   assign any_match = |match;
   assign any_free = |free;
   assign any_closing = |closing;
@@ -394,11 +474,18 @@
   // table stands still while it runs.
   logic                        table_ready;
 
-  assign table_ready = ~scan_active & ~merge_busy & ~merge_hold;
+  // A flush waits for the last part, so that it closes the roots too. A hit that matches several
+  // entries waits for a free set, and for the parts of a root among them, whose count is not yet
+  // whole. An eviction waits for the last part, since it compares first ToAs.
+  logic                        set_wait;
+
+  assign table_ready = ~scan_active & ~merge_hold & ~wide_hold & ~hold_parts;
   assign need_entry = is_hit & ~any_match;
-  assign consume = beat_valid & table_ready & (~need_entry | any_free) & (~is_hit | any_free_slot);
+  assign set_wait = is_hit & |merge_losers & (~set_ready | |(match & roots_waiting));
+  assign consume = beat_valid & table_ready & (~need_entry | any_free) & (~is_hit | any_free_slot)
+                 & ~(is_flush & parts_due) & ~set_wait;
   assign need_slot = is_hit & ~any_free_slot & ~|slot_freed & ~merge_go;
-  assign need_evict = (need_entry & (&(entry_open & ~merging)) | need_slot) & ~any_closing & table_ready;
+  assign need_evict = (need_entry & (&(entry_open & ~merging)) | need_slot) & ~any_closing & table_ready & ~parts_due;
 
   // A hit that matches several entries joins the lowest, and the others are merged into it unless
   // one of them is near a bound, where the merged span could pass half the ToA range.
@@ -476,43 +563,104 @@
     end
   end
 
-  // MERGE SEQUENCE
-  // A hit that matched more than two entries holds the table while the others are read one a
-  // cycle through the readout port and added to the winner. The update stage keeps the winner's
-  // select through these cycles.
-  entry_set_t                  next_current;
+  // PART SCHEDULE
+  // The next part is the lowest of the lowest set that still holds one after this cycle. It is
+  // added in the next cycle if the update stage then joins no other entry and, beside a new
+  // cluster, that cluster lies in the other bank. A cycle whose update stage merges changes roots
+  // and sets, so no part is planned in it.
+  logic [MERGE_SETS-1:0]       next_sets;      // sets that hold a part after this cycle
+  logic [MERGE_SETS-1:0]       next_set;
+  entry_set_t                  next_part;
+  entry_set_t                  next_root;
+  logic                        next_bank;
+  logic                        next_valid;
+  logic                        part_plan;
+  entry_set_t                  steer_bank;     // the other bank than next_root's
+
+  for (genvar k = 0; k < MERGE_SETS; k++) begin : g_next_set
+    assign next_sets[k] = |(set_parts[k] & ~part_now);
+  end
+
+  // A merge with parts plans its first part in its own cycle, for a beat that waits or opens
+  assign next_set = lowest_set(next_sets);
+  assign next_valid = |next_sets & ~merge_go | merge_go & merge_more;
+
+  always_comb begin
+    next_part = '0;
+    next_root = '0;
+    next_bank = 1'b0;
+    for (int k = 0; k < MERGE_SETS; k++) begin
+      if (next_set[k]) begin
+        next_part |= lowest(set_parts[k] & ~part_now);
+        next_root |= set_root_select[k];
+        next_bank |= set_root[k][0];
+      end
+    end
+    if (merge_go & merge_more) begin
+      next_part = lowest(merge_parts);
+      next_root = update_select;
+      next_bank = update_index[0];
+    end
+  end
+
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_bank
+    assign steer_bank[i] = ~next_valid | (1'(i % 2) != next_bank);
+  end
 
-  assign next_current = merge_long ? lowest(fold_candidates & ~merge_second) : lowest(merge_pending & ~merge_current);
+  // A hit that joins a root adds one of that root's parts with it, also in a cycle whose update
+  // stage merges, since the sets that it reads then hold their roots. The plan is formed for both
+  // outcomes of the beat, and the late consume picks one.
+  logic [MERGE_SETS-1:0]       join_set;       // the set whose root the hit joins
+  entry_set_t                  join_part;
+  logic                        plan_taken;     // a part can go beside the hit that the table takes
+  logic                        plan_idle;      // a part can go while the beat waits
+
+  always_comb begin
+    join_part = '0;
+    for (int k = 0; k < MERGE_SETS; k++) begin
+      join_set[k] = next_sets[k] & |(set_root_select[k] & join_winner);
+      join_part |= join_set[k] ? lowest(set_parts[k] & ~part_now) : '0;
+    end
+  end
+
+  assign plan_idle = next_valid;
+  assign plan_taken = ~|merge_losers & (need_entry ? next_valid & |(free & steer_bank) : |join_set);
+  assign part_plan = slot_take ? plan_taken : plan_idle;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      merge_pending <= '0;
-      merge_active <= 1'b0;
-      merge_current <= '0;
+      for (int k = 0; k < MERGE_SETS; k++) begin
+        set_parts[k] <= '0;
+        set_root[k] <= '0;
+      end
+      set_hold <= '0;
     end else begin
-      if (merge_long) begin
-        merge_pending <= fold_candidates & ~merge_second;
-        merge_active <= 1'b1;
-      end else begin
-        merge_pending <= merge_pending & ~merge_current;
-        merge_active <= |(merge_pending & ~merge_current);
+      for (int k = 0; k < MERGE_SETS; k++) begin
+        if (set_new[k]) begin
+          set_parts[k] <= merge_parts;
+          set_root[k] <= update_index;
+          set_hold[k] <= wide_hold;
+        end else begin
+          set_parts[k] <= set_parts[k] & ~part_now;
+        end
       end
-      merge_current <= next_current;
     end
   end
 
-  // The readout port's select for a merge comes from a register of its own, loaded with the next
-  // entry of a held merge or with the lowest other entry of a hit that the table takes
+  // The readout port's select for a merge comes from a register of its own, loaded with the lowest
+  // other entry of a hit that the table takes or with the next part
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       merge_read <= '0;
       port_borrowed <= 1'b0;
-    end else if (merge_continue) begin
-      merge_read <= next_current;
-      port_borrowed <= 1'b1;
     end else begin
-      merge_read <= slot_take ? lowest(merge_losers) : '0;
-      port_borrowed <= slot_take & |merge_losers;
+      if (slot_take) begin
+        merge_read <= |merge_losers ? lowest(merge_losers) : ~plan_taken ? '0 : need_entry ? next_part : join_part;
+        port_borrowed <= |merge_losers | plan_taken;
+      end else begin
+        merge_read <= plan_idle ? next_part : '0;
+        port_borrowed <= plan_idle;
+      end
     end
   end
 
@@ -590,7 +738,7 @@
   // entry is released in every cycle while it stays open, which frees nothing after the first.
   // One owner test serves the release and the moves of a merge, which puts the releases off to
   // the next cycle. An entry whose release waits is not free, so that no new hit of it is
-  // released. Stopped entries release nothing while a merge holds the table.
+  // released.
   entry_set_t                  release_entry;
   entry_set_t                  owner_test;
   logic                        slot_moving;
@@ -606,7 +754,7 @@
       release_entry <= '0;
     end else begin
       release_entry <= (merge_go ? release_entry : '0) | closing | evict_select
-                     | (merge_busy ? '0 : stopped & entry_open & ~fresh);
+                     | stopped & entry_open & ~fresh;
     end
   end
 
@@ -654,9 +802,14 @@
   end
 
   // UPDATE STAGE
-  // The joined entry's select drives every field of all entries in the read mux, and the sums
+  // The read entry's select drives every field of all entries in the read mux, and the sums
   // take copies of it of their own, so that each copy drives a quarter of that load. The read,
   // add and write back of a join or a merge must fit in one 8 ns cycle.
+  entry_set_t                  read_next;
+
+  assign read_next = slot_take ? (need_entry & plan_taken ? next_root : join_winner) : plan_idle ? next_root
+                   : scan_active ? '0 : join_winner;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
@@ -664,14 +817,17 @@
       update_select <= '0;
       update_index <= '0;
       fold_select <= '0;
-      fold_select_e <= '0;
-      fold_select_x <= '0;
-      fold_select_y <= '0;
+      read_select <= '0;
+      read_select_e <= '0;
+      read_select_x <= '0;
+      read_select_y <= '0;
       fold_candidates <= '0;
       fold_second <= '0;
       fold_any <= 1'b0;
       fold_more <= 1'b0;
-      op_valid <= 1'b0;
+      part_valid <= 1'b0;
+      part_root <= '0;
+      op_add <= 1'b0;
       op_energy <= '0;
       op_ex <= '0;
       op_ey <= '0;
@@ -680,33 +836,24 @@
       op_column <= '0;
       op_late <= 1'b0;
       op_zero_den <= 1'b0;
-    end else if (merge_continue) begin
-      update_valid <= 1'b1;
-      update_open <= 1'b0;
-      fold_candidates <= '0;
-      fold_second <= '0;
-      fold_any <= 1'b0;
-      fold_more <= 1'b0;
-      op_valid <= 1'b0;
-      op_energy <= '0;
-      op_ex <= '0;
-      op_ey <= '0;
-      op_late <= 1'b0;
-      op_zero_den <= 1'b0;
     end else begin
       update_valid <= slot_take;
       update_open <= need_entry;
       update_select <= write_select;
       update_index <= write_index;
       fold_select <= scan_active ? '0 : join_winner;
-      fold_select_e <= scan_active ? '0 : join_winner;
-      fold_select_x <= scan_active ? '0 : join_winner;
-      fold_select_y <= scan_active ? '0 : join_winner;
+      read_select <= read_next;
+      read_select_e <= read_next;
+      read_select_x <= read_next;
+      read_select_y <= read_next;
       fold_candidates <= slot_take ? merge_losers : '0;
       fold_second <= lowest(merge_losers);
       fold_any <= slot_take & |merge_losers;
       fold_more <= slot_take & |(merge_losers & ~lowest(merge_losers));
-      op_valid <= 1'b1;
+      part_valid <= part_plan;
+      part_root <= (slot_take & ~need_entry) ? join_winner : next_root;
+      // beside a part the new cluster's fields take the bus of the other bank
+      op_add <= slot_take & ~(need_entry & part_plan);
       op_energy <= beat_hit.energy;
       op_ex <= beat_hit.ex;
       op_ey <= beat_hit.ey;
@@ -719,7 +866,7 @@
   end
 
   // read port
-  // The joined entry is read by its one-hot select, which reads zero for a
+  // The read entry is read by its one-hot select, which reads zero for a
   // new cluster, so no index is decoded in front of the sums.
   logic [TOA_WIDTH-1:0]        read_toa_min;
   logic [TOA_WIDTH-1:0]        read_toa_max;
@@ -742,36 +889,39 @@
     read_earliest_row = '0;
     read_earliest_column = '0;
     for (int i = 0; i < ENTRIES; i++) begin
-      if (fold_select[i]) begin
+      if (read_select[i]) begin
         read_toa_min |= toa_min[i];
         read_toa_max |= toa_max[i];
         read_earliest_row |= earliest_row[i];
         read_earliest_column |= earliest_column[i];
       end
-      if (fold_select_e[i]) begin
+      if (read_select_e[i]) begin
         read_sum_e |= sum_e[i];
         read_count |= hit_count[i];
       end
-      if (fold_select_x[i]) begin
+      if (read_select_x[i]) begin
         read_sum_ex |= sum_ex[i];
       end
-      if (fold_select_y[i]) begin
+      if (read_select_y[i]) begin
         read_sum_ey |= sum_ey[i];
       end
     end
   end
 
-  assign read_late = |(fold_select & any_late);
-  assign read_zero_den = |(fold_select & any_zero_den);
+  assign read_late = |(read_select & any_late);
+  assign read_zero_den = |(read_select & any_zero_den);
 
   // new field values
   // Every hit of an entry that takes hits holds a slot, so a merge too gives at most 64 hits,
-  // which the sums and the count hold exactly. A merged entry comes from the readout port as a
-  // second operand.
-  logic                        keep;           // join: fold into the fields read
+  // which the sums and the count hold exactly. A merged entry or a part comes from the readout
+  // port as a second operand.
+  logic                        keep;           // fold into the fields read
   logic [SUM_E_WIDTH-1:0]      second_sum_e;
   logic [SUM_MOMENT_WIDTH-1:0] second_sum_ex;
   logic [SUM_MOMENT_WIDTH-1:0] second_sum_ey;
+  logic [ENERGY_WIDTH-1:0]     add_energy;
+  logic [MOMENT_WIDTH-1:0]     add_ex;
+  logic [MOMENT_WIDTH-1:0]     add_ey;
   logic [6:0]                  second_count;
   logic                        second_late;
   logic                        second_zero_den;
@@ -785,7 +935,7 @@
   logic [COORD_WIDTH-1:0]      next_earliest_row;
   logic [COORD_WIDTH-1:0]      next_earliest_column;
 
-  assign keep = ~update_open;
+  assign keep = ~(op_add & update_open);
 
   assign second_sum_e = second_valid ? closed_sum_e : '0;
   assign second_sum_ex = second_valid ? closed_sum_ex : '0;
@@ -794,10 +944,14 @@
   assign second_late = second_valid & closed_late;
   assign second_zero_den = second_valid & closed_zero_den;
 
-  assign next_sum_e = read_sum_e + second_sum_e + SUM_E_WIDTH'(op_energy);
-  assign next_sum_ex = read_sum_ex + second_sum_ex + SUM_MOMENT_WIDTH'(op_ex);
-  assign next_sum_ey = read_sum_ey + second_sum_ey + SUM_MOMENT_WIDTH'(op_ey);
-  assign next_count = read_count + second_count + 7'(op_valid);
+  assign add_energy = op_add ? op_energy : '0;
+  assign add_ex = op_add ? op_ex : '0;
+  assign add_ey = op_add ? op_ey : '0;
+
+  assign next_sum_e = read_sum_e + second_sum_e + SUM_E_WIDTH'(add_energy);
+  assign next_sum_ex = read_sum_ex + second_sum_ex + SUM_MOMENT_WIDTH'(add_ex);
+  assign next_sum_ey = read_sum_ey + second_sum_ey + SUM_MOMENT_WIDTH'(add_ey);
+  assign next_count = read_count + second_count + 7'(op_add);
   assign next_size_full = next_count[6];
 
   // latest toa
@@ -805,7 +959,7 @@
   logic                        op_latest;
   logic                        second_latest;
 
-  assign op_latest = op_valid & (~keep | earlier(read_toa_max, op_toa))
+  assign op_latest = op_add & (~keep | earlier(read_toa_max, op_toa))
                    & (~second_valid | earlier(readout_toa_max, op_toa));
   assign second_latest = ~op_latest & second_valid & earlier(read_toa_max, readout_toa_max);
   assign next_toa_max = op_latest ? op_toa : second_latest ? readout_toa_max : read_toa_max;
@@ -843,7 +997,7 @@
   logic                        op_earliest;
   logic                        second_earliest;
 
-  assign op_earliest = op_valid
+  assign op_earliest = op_add
                      & (~keep | pixel_earlier(op_toa, op_row, op_column, read_toa_min, read_earliest_row, read_earliest_column))
                      & (~second_valid | pixel_earlier(op_toa, op_row, op_column, closed_toa, closed_row, closed_column));
   assign second_earliest = ~op_earliest & second_valid
@@ -855,10 +1009,10 @@
   assign next_earliest_column = op_earliest ? op_column : second_earliest ? closed_column : read_earliest_column;
 
   // MERGE HOLD
-  // The table stage reads the merged entry's bounds only after the write, so a quick merge whose
-  // entry may end near a bound holds the next beat for one cycle, as a held merge does. The merged
-  // page difference is the largest page difference above the hit's page plus the largest below
-  // it, taken from the two entries read, which is faster than from the written span.
+  // The table stage reads the merged entry's bounds only after the write, so a merge whose entry
+  // may end near a bound holds the next beat for one cycle. The merged page difference is the
+  // largest page difference above the hit's page plus the largest below it, taken from the two
+  // entries read, which is faster than from the written span.
   logic [3:0]                  hit_page;
   logic [3:0]                  joined_above;
   logic [3:0]                  joined_below;
@@ -868,7 +1022,7 @@
   logic                        above_two;
   logic                        below_one;
   logic                        below_two;
-  logic                        merged_count_near;
+  entry_set_t                  page_other;     // the entry has a toa outside the hit's page
 
   assign hit_page = op_toa[TOA_WIDTH-1 -: 4];
   assign joined_above = read_toa_max[TOA_WIDTH-1 -: 4] - hit_page;
@@ -882,20 +1036,85 @@
   assign below_one = ~joined_below[3] & (joined_below != '0) | ~second_below[3] & (second_below != '0);
   assign below_two = ~joined_below[3] & (|joined_below[2:1]) | ~second_below[3] & (|second_below[2:1]);
 
-  assign merged_count_near = next_count[6] | (&next_count[5:2]) & (|next_count[1:0]);
+  // The count for the hold of a merge comes from the two entries read and the hit. A part's count
+  // reaches its root only when the part is added. A merge with parts is therefore taken without a
+  // hold only where the whole cluster stays at 58 hits or fewer: the entries read hold at most 30
+  // with the hit, and at most two parts of at most 14 hits each remain. A hit that then joins the
+  // root adds a part with it, so the root's stop and near flags stay those of the whole cluster.
+  logic [6:0]                  hold_count;
+  logic                        merged_count_near;
+  logic                        parts_large;
+  entry_set_t                  count_large;    // 15 hits or more
+
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_count_large
+    assign count_large[i] = (hit_count[i] >= 7'd15);
+  end
+
+  assign hold_count = read_count + closed_count[6:0] + 7'd1;
+  assign merged_count_near = hold_count[6] | (&hold_count[5:2]) & (|hold_count[1:0]);
+  assign parts_large = |(merge_parts & count_large) | four_or_more(fold_candidates) | (hold_count > 7'd30);
   assign merge_hold = merge_go & ~merge_more & (above_two | below_two | above_one & below_one | merged_count_near);
 
+  // A merge with parts also needs the whole cluster in the hit's page, so that the root's span,
+  // which lacks the parts, gives the same page difference to every later hit. Otherwise the table
+  // holds until the parts are added.
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_page
+    assign page_other[i] = ~one_page[i] | (toa_min[i][TOA_WIDTH-1 -: 4] != hit_page);
+  end
+
+  assign wide_hold = merge_go & merge_more & (|((fold_candidates | fold_select) & page_other) | parts_large);
+
+  // BANK BUSES
+  // Entries of even and odd index take their fields from a bus each. Beside a part, the new
+  // cluster's bus carries the hit's own fields and the other bus the root's sum.
+  logic                        open_beside_part;
+  logic [TOA_WIDTH-1:0]        bank_toa_min [2];
+  logic [TOA_WIDTH-1:0]        bank_toa_max [2];
+  logic [SUM_E_WIDTH-1:0]      bank_sum_e [2];
+  logic [SUM_MOMENT_WIDTH-1:0] bank_sum_ex [2];
+  logic [SUM_MOMENT_WIDTH-1:0] bank_sum_ey [2];
+  logic [6:0]                  bank_count [2];
+  logic [COORD_WIDTH-1:0]      bank_earliest_row [2];
+  logic [COORD_WIDTH-1:0]      bank_earliest_column [2];
+  logic                        bank_stopped [2];
+  logic                        bank_near [2];
+  logic                        bank_late [2];
+  logic                        bank_zero_den [2];
+  logic                        bank_one_page [2];
+
+  assign open_beside_part = part_valid & update_valid & update_open;
+
+  for (genvar b = 0; b < 2; b++) begin : g_bank_bus
+    logic use_open;
+
+    assign use_open = open_beside_part & (update_index[0] == 1'(b));
+    assign bank_toa_min[b] = use_open ? op_toa : next_toa_min;
+    assign bank_toa_max[b] = use_open ? op_toa : next_toa_max;
+    assign bank_sum_e[b] = use_open ? SUM_E_WIDTH'(op_energy) : next_sum_e;
+    assign bank_sum_ex[b] = use_open ? SUM_MOMENT_WIDTH'(op_ex) : next_sum_ex;
+    assign bank_sum_ey[b] = use_open ? SUM_MOMENT_WIDTH'(op_ey) : next_sum_ey;
+    assign bank_count[b] = use_open ? 7'd1 : next_count;
+    assign bank_earliest_row[b] = use_open ? op_row : next_earliest_row;
+    assign bank_earliest_column[b] = use_open ? op_column : next_earliest_column;
+    assign bank_stopped[b] = ~use_open & next_stopped;
+    assign bank_near[b] = ~use_open & next_near;
+    assign bank_late[b] = use_open ? op_late : read_late | second_late | op_add & op_late;
+    assign bank_zero_den[b] = use_open ? op_zero_den : read_zero_den | second_zero_den | op_add & op_zero_den;
+    assign bank_one_page[b] = use_open | (next_toa_min[TOA_WIDTH-1 -: 4] == next_toa_max[TOA_WIDTH-1 -: 4]);
+  end
+
   // Each entry's fields have a clock gate, open in the cycles that update the entry. The enable
   // stays behind the gate, so while scan_en holds every gate open the entries hold as before.
+  entry_set_t                  field_write;
+
   for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
-    logic field_write;
     logic field_clk;
 
-    assign field_write = update_valid & update_select[i];
+    assign field_write[i] = update_valid & update_select[i] | part_valid & part_root[i];
 
     evc_clock_gate u_field_gate (
       .clk(clk),
-      .enable(field_write),
+      .enable(field_write[i]),
       .test_enable(scan_en),
       .gated_clk(field_clk)
     );
@@ -910,15 +1129,15 @@
         hit_count[i] <= '0;
         earliest_row[i] <= '0;
         earliest_column[i] <= '0;
-      end else if (field_write) begin
-        toa_min[i] <= next_toa_min;
-        toa_max[i] <= next_toa_max;
-        sum_e[i] <= next_sum_e;
-        sum_ex[i] <= next_sum_ex;
-        sum_ey[i] <= next_sum_ey;
-        hit_count[i] <= next_count;
-        earliest_row[i] <= next_earliest_row;
-        earliest_column[i] <= next_earliest_column;
+      end else if (field_write[i]) begin
+        toa_min[i] <= bank_toa_min[i % 2];
+        toa_max[i] <= bank_toa_max[i % 2];
+        sum_e[i] <= bank_sum_e[i % 2];
+        sum_ex[i] <= bank_sum_ex[i % 2];
+        sum_ey[i] <= bank_sum_ey[i % 2];
+        hit_count[i] <= bank_count[i % 2];
+        earliest_row[i] <= bank_earliest_row[i % 2];
+        earliest_column[i] <= bank_earliest_column[i % 2];
       end
     end
   end
@@ -930,13 +1149,15 @@
       any_zero_den <= '0;
       stopped <= '0;
       near <= '0;
+      one_page <= '1;
     end else begin
       for (int i = 0; i < ENTRIES; i++) begin
-        if (update_valid & update_select[i]) begin
-          stopped[i] <= next_stopped;
-          near[i] <= next_near;
-          any_late[i] <= read_late | second_late | op_late;
-          any_zero_den[i] <= read_zero_den | second_zero_den | op_zero_den;
+        if (field_write[i]) begin
+          stopped[i] <= bank_stopped[i % 2];
+          near[i] <= bank_near[i % 2];
+          one_page[i] <= bank_one_page[i % 2];
+          any_late[i] <= bank_late[i % 2];
+          any_zero_den[i] <= bank_zero_den[i % 2];
         end
       end
     end
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -4964,6 +4964,165 @@
     check_counters("merge rate");
   endtask
 
+  // MERGE WIDE
+  // Groups sent as in the merge rate case, whose last hit merges more than one entry. In a group of
+  // four, (5s, 20), (5s, 22) and (5s + 2, 21) open three entries, and (5s + 1, 21) joins the first
+  // and merges the other two. In a group of five, (5s, 20), (5s, 22), (5s + 2, 20) and (5s + 2, 22)
+  // open four, and (5s + 1, 21) merges three. A group of k hits lies k counts after the one before,
+  // so the hits come at one a count as in the merge rate case. A table of fewer than 16 entries
+  // gets its groups 16 counts apart instead, so that it evicts nothing.
+  localparam int MERGE_WIDE_GROUPS = 1500;
+  localparam int MERGE_WIDE_FOUR_TOA = 1000;
+  localparam int MERGE_WIDE_FIVE_TOA = 26000;  // a frame after the last group of four at either step
+  localparam int MERGE_WIDE_FOUR_COLUMNS [4] = '{0, 0, 2, 1};  // from column 5s
+  localparam int MERGE_WIDE_FOUR_ROWS [4] = '{20, 22, 21, 21};
+  localparam int MERGE_WIDE_FIVE_COLUMNS [5] = '{0, 0, 2, 2, 1};
+  localparam int MERGE_WIDE_FIVE_ROWS [5] = '{20, 22, 20, 22, 21};
+  localparam logic [63:0] MERGE_WIDE_FOUR_RECORD = 64'h01006400fa0a4008;
+  localparam logic [63:0] MERGE_WIDE_FIVE_RECORD = 64'h01407d19640a4008;
+
+  // A table that holds for each merged entry takes 2 hits in 3 cycles from groups of four and 5 in
+  // 8 from groups of five, and HITS_IN then follows it once the reorder buffer is full, after about
+  // 3,100 and 2,800 hits. The window opens after 3,300 hits, and at the full rate it closes about
+  // 900 hits before the last group of four.
+  localparam int MERGE_WIDE_SETTLE_HITS = 3300;
+  localparam int MERGE_WIDE_CYCLES = 1500;
+
+  function automatic int merge_wide_step(int size);
+    return CLUSTER_ENTRIES < 16 ? 16 : size;
+  endfunction
+
+  function automatic int merge_wide_column(int size, int i);
+    return size == 4 ? MERGE_WIDE_FOUR_COLUMNS[i] : MERGE_WIDE_FIVE_COLUMNS[i];
+  endfunction
+
+  function automatic int merge_wide_row(int size, int i);
+    return size == 4 ? MERGE_WIDE_FOUR_ROWS[i] : MERGE_WIDE_FIVE_ROWS[i];
+  endfunction
+
+  // Hits of energy 100 at one toa, so (5s, 20) is the earliest pixel. The centroid lies at
+  // (5s + 3/4, 21) in a group of four and at (5s + 1, 21) in a group of five, more than half a pixel
+  // from it on both axes, so the entry point is clamped to (16 x 20 + 8, 16 x 5s + 8).
+  function automatic logic [63:0] merge_wide_record(int size, int first_toa, int group);
+    int column;
+    column = 5 * (group % MERGE_RATE_PLACES);
+    return make_record(0, size, size * MERGE_RATE_TOT, 16'(first_toa + merge_wide_step(size) * group), 16 * 20 + 8,
+                       16 * column + 8);
+  endfunction
+
+  task automatic merge_wide_stream(int size, int first_toa, logic [39:0] first_words [$], logic [63:0] first_record);
+    string label;
+    string figure;
+    logic [63:0] expected [$];
+    logic [63:0] none [$];
+    string text [$];
+    int first_id;
+    int first_accept;
+    int first_merges;
+    int hits;
+    int counted;
+    int record_hits;
+    realtime from;
+    realtime to;
+    real rate;
+    real record_rate;
+    label = size == 4 ? "merge wide, four hits" : "merge wide, five hits";
+    figure = size == 4 ? "merge_wide_four_hits_per_cycle" : "merge_wide_five_hits_per_cycle";
+
+    // GROUPS
+    first_id = hit_word_of.size();
+    first_accept = accepted_total;
+    first_merges = model.merges;
+    /* verilator unroll_disable */
+    for (int j = 0; j < MERGE_WIDE_GROUPS; j++) begin
+      int column;
+      longint toa;
+      column = 5 * (j % MERGE_RATE_PLACES);
+      toa = longint'(first_toa + merge_wide_step(size) * j);
+      for (int i = 0; i < size; i++)
+        void'(new_hit(column + merge_wide_column(size, i), merge_wide_row(size, i), MERGE_RATE_TOT, toa, j % 4));
+      expected.push_back(merge_wide_record(size, first_toa, j));
+    end
+    foreach (first_words[i])
+      expect_equal($sformatf("%s: word of hit %0d", label, i), hit_word_of[first_id + i], first_words[i]);
+    expect_equal({label, ": record of group 0"}, expected[0], first_record);
+    $display("%s: record of group 0 %s", label, record_text(expected[0]));
+
+    // RATE IN STEADY STATE
+    wait (accepted_total >= first_accept + MERGE_WIDE_SETTLE_HITS);
+    count_hits_in(label, real'(MERGE_WIDE_CYCLES) * core_period(), hits, counted, from, to);
+    if (queued_hits() == 0) fail({label, ": the hit ports ran out of hits before the window closed"});
+    if (ready_low_time > from) fail($sformatf("%s: evt_ready was low at %0.1f ns, inside the window", label, ready_low_time));
+    record_hits = 0;
+    foreach (received[i])
+      if (received_time[i] > from && received_time[i] <= to) record_hits += record_size(received[i]);
+    rate = real'(hits) / real'(counted);
+    record_rate = real'(record_hits) / real'(counted);
+    $display("%s: %0d hits taken in %0d core cycles (window %0.1f ns), %0d hits in the records sent meanwhile",
+             label, hits, counted, to - from, record_hits);
+    $display("FIGURE %s %0.3f", figure, rate);
+    if (rate > 1.0) fail($sformatf("%s: %0d hits taken in %0d core cycles, more than one a cycle", label, hits, counted));
+    if (rate < MERGE_RATE_LEAST)
+      fail($sformatf("%s: %0.4f hits taken per core cycle, at least %0.2f expected", label, rate, MERGE_RATE_LEAST));
+    if (record_rate < MERGE_RATE_LEAST)
+      fail($sformatf("%s: %0.4f hits per core cycle in the records sent, at least %0.2f expected", label, record_rate,
+                     MERGE_RATE_LEAST));
+
+    // RECORDS AND COUNTERS
+    wait_quiet(label);
+    model_segment(1);
+    if (model.merges - first_merges != (size - 2) * MERGE_WIDE_GROUPS)
+      fail($sformatf("%s: the model merged %0d entries, %0d for each of the %0d groups expected", label,
+                     model.merges - first_merges, size - 2, MERGE_WIDE_GROUPS));
+    if (model.evictions != 0) fail($sformatf("%s: the model evicted %0d entries", label, model.evictions));
+    if (compare_records(expected, model.records, text) != 0)
+      foreach (text[i]) fail({label, ": model, ", text[i]});
+    text.delete();
+    if (compare_records(expected, received, text) != 0)
+      foreach (text[i]) fail({label, ": ", text[i]});
+    compare_records_now(label, 0, none);
+    check_counters(label);
+  endtask
+
+  task automatic test_merge_wide();
+    logic [63:0] identity;
+    logic [39:0] four_words [$];
+    logic [39:0] five_words [$];
+    int edges;
+    identity = make_coef(0, 256, 0, 0);
+    four_words = '{40'h00506403e8, 40'h00586403e8, 40'h04546403e8, 40'h02546403e8};
+    five_words = '{40'h0050646590, 40'h0058646590, 40'h0450646590, 40'h0458646590, 40'h0254646590};
+    start_run(ring_period(), 2_000_000.0);
+    // every pixel of both streams
+    /* verilator unroll_disable */
+    for (int s = 0; s < MERGE_RATE_PLACES; s++) begin
+      load_pixel(5 * s, 20, identity);
+      load_pixel(5 * s, 22, identity);
+      load_pixel(5 * s + 1, 21, identity);
+      load_pixel(5 * s + 2, 20, identity);
+      load_pixel(5 * s + 2, 21, identity);
+      load_pixel(5 * s + 2, 22, identity);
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
+      fail($sformatf("merge wide: hit ports ready %b 100 clk_ro cycles after the core clock was enabled", ready_bits()));
+      finish_run();
+    end
+
+    // STREAMS
+    // the five-hit stream starts a new frame once the four-hit one has drained
+    merge_wide_stream(4, MERGE_WIDE_FOUR_TOA, four_words, MERGE_WIDE_FOUR_RECORD);
+    merge_wide_stream(5, MERGE_WIDE_FIVE_TOA, five_words, MERGE_WIDE_FIVE_RECORD);
+  endtask
+
   // +test may name several tests, separated by commas, which run one after the other in one
   // simulation, each from its own chip reset, so that a new case needs no run of its own.
   function automatic void split_tests(string text, ref string names [$]);
@@ -5051,6 +5210,7 @@
         "order": test_order();
         "link": test_link();
         "merge_rate": test_merge_rate();
+        "merge_wide": test_merge_wide();
         default: fail({"no test named ", test_name});
       endcase
     end
