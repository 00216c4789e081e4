diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -44,7 +44,10 @@
   localparam int INDEX_WIDTH = $clog2(CLUSTER_ENTRIES);
   localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CLUSTER_ENTRIES - 1);
 
+  localparam int SLOT_COUNT = PIXEL_SLOTS;
+
   typedef logic [ENTRIES-1:0] entry_set_t;
+  typedef logic [SLOT_COUNT-1:0] slot_set_t;
 
   typedef struct packed {
     logic                        late;
@@ -67,6 +70,25 @@
     return set & ~below;
   endfunction
 
+  function automatic slot_set_t lowest_slot(input slot_set_t set);
+    slot_set_t below;
+    below = {set[SLOT_COUNT-2:0], 1'b0};
+    for (int step = 1; step < SLOT_COUNT; step = step * 2) begin
+      below = below | (below << step);
+    end
+    return set & ~below;
+  endfunction
+
+  // index of a one-hot set
+  function automatic logic [INDEX_WIDTH-1:0] index_of(input entry_set_t set);
+    logic [INDEX_WIDTH-1:0] index;
+    index = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      index |= set[i] ? INDEX_WIDTH'(i) : '0;
+    end
+    return index;
+  endfunction
+
   // modular time order
   function automatic logic earlier(input logic [TOA_WIDTH-1:0] a, input logic [TOA_WIDTH-1:0] b);
     logic [TOA_WIDTH-1:0] difference;
@@ -106,13 +128,7 @@
   logic                    beat_valid;
   logic [1:0]              beat_kind;
   hit_t                    beat_hit;
-  logic [TOA_WIDTH-1:0]    toa_low;       // toa - window
-  logic [TOA_WIDTH-1:0]    toa_high;      // toa + window
   logic [TOA_WIDTH-1:0]    drain_limit;   // drain start - window
-  logic [COORD_WIDTH-1:0]  column_low;
-  logic [COORD_WIDTH-1:0]  column_high;
-  logic [COORD_WIDTH-1:0]  row_low;
-  logic [COORD_WIDTH-1:0]  row_high;
   logic                    consume;
   logic                    beat_load;
   logic                    near_join;     // the table stage takes no new beat
@@ -128,13 +144,7 @@
       beat_valid <= 1'b0;
       beat_kind <= '0;
       beat_hit <= '0;
-      toa_low <= '0;
-      toa_high <= '0;
       drain_limit <= '0;
-      column_low <= '0;
-      column_high <= '0;
-      row_low <= '0;
-      row_high <= '0;
     end else begin
       if (!skid_valid) begin
         skid_kind <= energy_kind;
@@ -148,13 +158,7 @@
       if (beat_load) begin
         beat_kind <= source_kind;
         beat_hit <= source_hit;
-        toa_low <= source_hit.toa - cluster_window;
-        toa_high <= source_hit.toa + cluster_window;
         drain_limit <= {source_drain, {BIN_SHIFT{1'b0}}} - cluster_window;
-        column_low <= (source_hit.column == '0) ? '0 : source_hit.column - 1'b1;
-        column_high <= (&source_hit.column) ? source_hit.column : source_hit.column + 1'b1;
-        row_low <= (source_hit.row == '0) ? '0 : source_hit.row - 1'b1;
-        row_high <= (&source_hit.row) ? source_hit.row : source_hit.row + 1'b1;
       end
     end
   end
@@ -163,10 +167,6 @@
   entry_set_t                  entry_open;
   entry_set_t                  entry_waiting;  // closed, not yet taken by the classifier
   entry_set_t                  entry_evicted;
-  logic [COORD_WIDTH-1:0]      column_min [ENTRIES];
-  logic [COORD_WIDTH-1:0]      column_max [ENTRIES];
-  logic [COORD_WIDTH-1:0]      row_min [ENTRIES];
-  logic [COORD_WIDTH-1:0]      row_max [ENTRIES];
   logic [TOA_WIDTH-1:0]        toa_min [ENTRIES];   // also the earliest pixel's toa
   logic [TOA_WIDTH-1:0]        toa_max [ENTRIES];
   logic [SUM_E_WIDTH-1:0]      sum_e [ENTRIES];
@@ -179,82 +179,161 @@
   entry_set_t                  any_late;
   entry_set_t                  any_zero_den;
 
+  // PIXEL SLOTS
+  slot_set_t                   slot_valid;
+  logic [COORD_WIDTH-1:0]      slot_column [SLOT_COUNT];
+  logic [COORD_WIDTH-1:0]      slot_row [SLOT_COUNT];
+  logic [TOA_WIDTH-1:0]        slot_toa [SLOT_COUNT];
+  logic [INDEX_WIDTH-1:0]      slot_entry [SLOT_COUNT];
+  entry_set_t                  slot_owner [SLOT_COUNT];  // slot_entry decoded
+
   // UPDATE STAGE REGISTERS
+  // The update stage adds either a hit or, during a merge, a whole entry read through the
+  // classifier's readout port, so its operand carries sums, a count and a ToA span.
   logic                        update_valid;
   logic                        update_open;    // new cluster, not a join
+  logic                        update_merge;   // the operand is a merged entry
   entry_set_t                  update_select;
   entry_set_t                  fold_select;    // the joined entry, none for a new cluster
   entry_set_t                  fold_select_e;  // copies of fold_select for the sums
   entry_set_t                  fold_select_x;
   entry_set_t                  fold_select_y;
-  hit_t                        update_hit;
+  logic [SUM_E_WIDTH-1:0]      op_energy;
+  logic [SUM_MOMENT_WIDTH-1:0] op_ex;
+  logic [SUM_MOMENT_WIDTH-1:0] op_ey;
+  logic [15:0]                 op_count;
+  logic [TOA_WIDTH-1:0]        op_toa_min;
+  logic [TOA_WIDTH-1:0]        op_toa_max;
+  logic [COORD_WIDTH-1:0]      op_row;         // earliest pixel of the operand
+  logic [COORD_WIDTH-1:0]      op_column;
+  logic                        op_late;
+  logic                        op_zero_den;
   entry_set_t                  near;           // two more hits may stop the entry
   entry_set_t                  stopped;        // the entry has reached a bound
   entry_set_t                  fresh;          // the update stage opens the entry
+  entry_set_t                  live_stopped;
+
+  // MERGE STATE
+  logic                        merge_check;    // the merge waits for the bound test
+  entry_set_t                  merge_candidates;
+  logic                        merge_go;
+  entry_set_t                  merge_pending;  // entries still to be added to the winner
+  entry_set_t                  merge_winner;
+  logic [INDEX_WIDTH-1:0]      merge_winner_index;
+  entry_set_t                  merge_current;  // the entry read in this cycle
+  logic                        merge_active;
+  logic                        merge_busy;
+
+  assign merge_active = |merge_pending;
+  assign merge_busy = merge_check | merge_active | update_merge;
+  assign merge_go = merge_check & ~|((merge_candidates | merge_winner) & near);
 
-  // NEIGHBOURHOOD OF THE HIT
+  // BEAT KIND
   logic                        is_hit;
   logic                        is_flush;
 
   assign is_hit = beat_valid & (beat_kind == KIND_HIT);
   assign is_flush = beat_valid & (beat_kind == KIND_FLUSH);
 
-  // The update stage writes box and span one cycle after the match, so the
-  // match also tests the hit held in the update stage. Per axis the grown
-  // interval of the updated entry is the union of the old one and the grown
-  // point, which keeps the test equal to one on the written fields.
-  logic                        point_column;
-  logic                        point_row;
-  logic                        point_time;
+  // CLOSE TEST
+  // Span and sums are written one stage after the match, so the close test of the entry held in
+  // the update stage also takes the held operand's latest toa.
   logic                        point_expired;
-  logic [TOA_WIDTH-1:0]        point_after_low;
-  logic [TOA_WIDTH-1:0]        point_before_high;
   logic [TOA_WIDTH-1:0]        point_gap;
   entry_set_t                  forward;
   entry_set_t                  stale_valid;
+  entry_set_t                  expired;
+  entry_set_t                  closing;
 
-  assign point_column = (update_hit.column >= column_low) & (update_hit.column <= column_high);
-  assign point_row = (update_hit.row >= row_low) & (update_hit.row <= row_high);
-  assign point_after_low = update_hit.toa - toa_low;
-  assign point_before_high = toa_high - update_hit.toa;
-  assign point_time = ~point_after_low[TOA_WIDTH-1] & ~point_before_high[TOA_WIDTH-1];
-  assign point_gap = drain_limit - update_hit.toa;
+  assign point_gap = drain_limit - op_toa_max;
   assign point_expired = ~point_gap[TOA_WIDTH-1] & (point_gap != '0);
   assign forward = update_valid ? update_select : '0;
   assign stale_valid = ~(forward & {ENTRIES{update_open}});
 
-  // MATCH AND CLOSE TESTS
-  entry_set_t                  expired;
-  entry_set_t                  closing;
-  entry_set_t                  match;
-
-  for (genvar i = 0; i < ENTRIES; i++) begin : g_test
-    logic                 column_near;
-    logic                 row_near;
-    logic                 time_near;
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_expire
     logic                 stale_expired;
-    logic [TOA_WIDTH-1:0] after_start;
-    logic [TOA_WIDTH-1:0] before_end;
     logic [TOA_WIDTH-1:0] gap;
 
-    assign column_near = (column_min[i] <= column_high) & (column_max[i] >= column_low);
-    assign row_near = (row_min[i] <= row_high) & (row_max[i] >= row_low);
-    assign after_start = toa_high - toa_min[i];
-    assign before_end = toa_max[i] - toa_low;
-    assign time_near = ~after_start[TOA_WIDTH-1] & ~before_end[TOA_WIDTH-1];
     assign gap = drain_limit - toa_max[i];
     assign stale_expired = ~gap[TOA_WIDTH-1] & (gap != '0);
-
     assign expired[i] = (~stale_valid[i] | stale_expired) & (~forward[i] | point_expired);
-    assign closing[i] = entry_open[i] & (is_flush | (beat_valid & expired[i]));
-    assign match[i] = is_hit & entry_open[i] & ~expired[i]
-                    & (stale_valid[i] & column_near | forward[i] & point_column)
-                    & (stale_valid[i] & row_near | forward[i] & point_row)
-                    & (stale_valid[i] & time_near | forward[i] & point_time);
   end
 
+  // Nothing closes while a merge is under way, because the winner's span is not yet complete
+  assign closing = merge_busy ? '0 : entry_open & ({ENTRIES{is_flush}} | {ENTRIES{beat_valid}} & expired);
+
+  // PIXEL MATCH
+  // A slot is linked to a hit one pixel away or closer whose toa lies within the window of the
+  // slot's own toa. The geometry and time test runs one stage early, against the word that enters
+  // the table stage, and for the slot that the leaving hit takes, against that hit. A slot's fields
+  // change only when a hit takes it, so the result holds while the beat waits.
+  logic [TOA_WIDTH-1:0]        source_low;     // toa - window
+  logic [TOA_WIDTH-1:0]        source_high;    // toa + window
+  logic [COORD_WIDTH-1:0]      source_column_low;
+  logic [COORD_WIDTH-1:0]      source_column_high;
+  logic [COORD_WIDTH-1:0]      source_row_low;
+  logic [COORD_WIDTH-1:0]      source_row_high;
+  slot_set_t                   slot_link;      // the slot is linked to the hit in the table stage
+  slot_set_t                   slot_link_next;
+  logic                        beat_link_next; // the hit in the table stage is linked to the next
+  slot_set_t                   slot_near;
+  entry_set_t                  touched;        // entries that hold a linked slot
+  logic                        slot_take;
+  slot_set_t                   slot_target;
+
+  assign source_low = source_hit.toa - cluster_window;
+  assign source_high = source_hit.toa + cluster_window;
+  assign source_column_low = (source_hit.column == '0) ? '0 : source_hit.column - 1'b1;
+  assign source_column_high = (&source_hit.column) ? source_hit.column : source_hit.column + 1'b1;
+  assign source_row_low = (source_hit.row == '0) ? '0 : source_hit.row - 1'b1;
+  assign source_row_high = (&source_hit.row) ? source_hit.row : source_hit.row + 1'b1;
+
+  function automatic logic linked(input logic [COORD_WIDTH-1:0] column, input logic [COORD_WIDTH-1:0] row,
+                                  input logic [TOA_WIDTH-1:0] toa);
+    logic [TOA_WIDTH-1:0] after_low;
+    logic [TOA_WIDTH-1:0] before_high;
+    after_low = toa - source_low;
+    before_high = source_high - toa;
+    return (column >= source_column_low) & (column <= source_column_high)
+         & (row >= source_row_low) & (row <= source_row_high)
+         & ~after_low[TOA_WIDTH-1] & ~before_high[TOA_WIDTH-1];
+  endfunction
+
+  assign beat_link_next = linked(beat_hit.column, beat_hit.row, beat_hit.toa);
+
+  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot_match
+    assign slot_link_next[s] = (is_hit & slot_target[s]) ? beat_link_next
+                             : linked(slot_column[s], slot_row[s], slot_toa[s]);
+    assign slot_near[s] = slot_valid[s] & slot_link[s];
+
+    for (genvar i = 0; i < ENTRIES; i++) begin : g_owner
+      assign slot_owner[s][i] = (slot_entry[s] == INDEX_WIDTH'(i));
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_link <= '0;
+    end else if (beat_load) begin
+      slot_link <= slot_link_next;
+    end
+  end
+
+  always_comb begin
+    touched = '0;
+    for (int s = 0; s < SLOT_COUNT; s++) begin
+      touched |= slot_near[s] ? slot_owner[s] : '0;
+    end
+  end
+
+  entry_set_t                  match;
+
+  assign live_stopped = stopped & ~fresh;
+  assign match = is_hit ? touched & entry_open & ~expired & ~live_stopped : '0;
+
   // PRIORITY SELECT
   entry_set_t                  join_winner;
+  entry_set_t                  merge_losers;
   entry_set_t                  free;           // neither open nor waiting
   entry_set_t                  target;
   entry_set_t                  readout_select;
@@ -265,45 +344,62 @@
   logic                        need_entry;
   logic                        scan_active;
   logic                        need_evict;
+  logic                        need_slot;      // every slot is taken and none is about to be freed
+  logic                        do_merge;
   entry_set_t                  open_select;
   entry_set_t                  write_select;
   entry_set_t                  evict_select;
+  logic                        any_free_slot;
 
   // An entry is free again in the cycle in which the classifier takes it.
-  assign transfer_select = closed_ready ? readout_select : '0;
-  assign free = ~entry_open & (~entry_waiting | transfer_select);
+  assign free = ~entry_open & (~entry_waiting | transfer_select) & ~merge_pending;
 
   assign join_winner = lowest(match);
   assign target = lowest(free);
   assign any_match = |match;
   assign any_free = |free;
   assign any_closing = |closing;
+  assign slot_target = lowest_slot(~slot_valid);
+  assign any_free_slot = ~&slot_valid;
+
+  // A beat that waits for a free entry or slot repeats its closes, which changes nothing. Closes
+  // are absent during a scan, because the scan starts only when the beat closes nothing and the
+  // table stands still while it runs.
+  logic                        table_ready;
 
-  // A beat that waits for a free entry repeats its closes, which changes
-  // nothing. Closes are absent during a scan, because the scan starts only
-  // when the beat closes nothing and the table stands still while it runs.
+  assign table_ready = ~scan_active & ~merge_busy;
   assign need_entry = is_hit & ~any_match;
-  assign consume = beat_valid & ~scan_active & (~need_entry | any_free);
-  assign need_evict = need_entry & (&entry_open) & ~any_closing & ~scan_active;
+  assign consume = beat_valid & table_ready & (~need_entry | any_free) & (~is_hit | any_free_slot);
+  assign need_slot = is_hit & ~any_free_slot & ~|release_entry;
+  assign need_evict = (need_entry & (&entry_open) | need_slot) & ~any_closing & table_ready;
+
+  // A hit that matches several entries joins the lowest, and in the next cycle the others are
+  // merged into it unless one of them is near a bound, where the merged span could pass half the
+  // ToA range. The stored fields then show every entry as it stood before the hit.
+  assign merge_losers = match & ~join_winner;
+  assign do_merge = consume & |merge_losers;
 
   // A hit that joins an entry near its bound is followed by two empty cycles,
-  // one while the hit is written and one while a stopped entry gets its empty
-  // column range, so the next beat meets the entry as stopped and has no held
-  // hit to join through.
+  // one while the hit is written and one while the entry's stop takes effect,
+  // so the next beat meets the entry as stopped.
   assign near_join = consume & is_hit & |(join_winner & near)
                    | update_valid & ~beat_valid & |(fold_select & near);
 
-  // Selects are formed without consume, which waits for the whole match: a
-  // join always goes ahead outside a scan, and target is empty without a free entry.
-  assign open_select = (need_entry & ~scan_active) ? target : '0;
+  // Selects are formed without consume, which waits for the whole match. An open goes ahead
+  // whenever the table is ready and a slot is free, and target is empty without a free entry.
+  assign open_select = (need_entry & table_ready & any_free_slot) ? target : '0;
   assign write_select = scan_active ? '0 : (open_select | join_winner);
 
   // EVICTION SCAN
-  // Entries are compared one a cycle, from entry 0 upward. A later entry wins
-  // only with a strictly earlier tmin.
+  // Entries are compared one a cycle, from entry 0 upward, and only open entries take part. A
+  // later entry wins only with a strictly earlier tmin. A scan for a slot passes over stopped
+  // entries, which hold no slots.
   logic [INDEX_WIDTH-1:0]      scan_index;
   logic [INDEX_WIDTH-1:0]      oldest_index;
   logic [TOA_WIDTH-1:0]        oldest_toa;
+  logic                        oldest_found;
+  logic                        scan_for_slot;
+  logic                        scan_open;
   logic                        scan_replace;
   logic                        scan_last;
   logic [TOA_WIDTH-1:0]        scan_toa_min;
@@ -311,12 +407,13 @@
   // An index past the table never comes up during a scan, but the read is defined there as well,
   // so that every state of the register has one value for the equivalence check
   assign scan_toa_min = (scan_index <= LAST_INDEX) ? toa_min[scan_index] : '0;
-  assign scan_replace = (scan_index == '0) | earlier(scan_toa_min, oldest_toa);
+  assign scan_open = (scan_index <= LAST_INDEX) ? entry_open[scan_index] & ~(scan_for_slot & stopped[scan_index]) : 1'b0;
+  assign scan_replace = scan_open & (~oldest_found | earlier(scan_toa_min, oldest_toa));
   assign scan_last = scan_active & (scan_index == LAST_INDEX);
 
   always_comb begin
     evict_select = '0;
-    if (scan_last) begin
+    if (scan_last & (scan_replace | oldest_found)) begin
       for (int i = 0; i < ENTRIES; i++) begin
         if (INDEX_WIDTH'(i) == (scan_replace ? scan_index : oldest_index)) begin
           evict_select[i] = 1'b1;
@@ -331,12 +428,16 @@
       scan_index <= '0;
       oldest_index <= '0;
       oldest_toa <= '0;
+      oldest_found <= 1'b0;
+      scan_for_slot <= 1'b0;
       eviction <= 1'b0;
     end else begin
-      eviction <= scan_last;
+      eviction <= |evict_select;
       if (need_evict) begin
         scan_active <= 1'b1;
         scan_index <= '0;
+        oldest_found <= 1'b0;
+        scan_for_slot <= need_slot;
       end else if (scan_active) begin
         scan_active <= ~scan_last;
         // Back to 0 after the last entry, since at 20 or 24 entries the index would pass the table
@@ -344,25 +445,57 @@
         if (scan_replace) begin
           oldest_index <= scan_index;
           oldest_toa <= scan_toa_min;
+          oldest_found <= 1'b1;
         end
       end
     end
   end
 
+  // MERGE SEQUENCE
+  // The beat that merges goes on as a join of the winner. Then the table takes no beat while the
+  // bound is tested, while the merged entries are read one a cycle through the readout port and
+  // added to the winner, and for one more cycle while the last addition is written.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merge_check <= 1'b0;
+      merge_candidates <= '0;
+      merge_pending <= '0;
+      merge_current <= '0;
+      merge_winner <= '0;
+      merge_winner_index <= '0;
+    end else begin
+      merge_check <= do_merge;
+      if (do_merge) begin
+        merge_candidates <= merge_losers;
+        merge_winner <= join_winner;
+        merge_winner_index <= index_of(join_winner);
+      end
+      if (merge_go) begin
+        merge_pending <= merge_candidates;
+        merge_current <= lowest(merge_candidates);
+      end else begin
+        merge_pending <= merge_pending & ~merge_current;
+        merge_current <= lowest(merge_pending & ~merge_current);
+      end
+    end
+  end
+
   // READOUT
   // The presented entry is held while the classifier stalls, because a lower
-  // entry may close meanwhile.
+  // entry may close meanwhile. A merge borrows the port and keeps the hold.
   logic                        hold_valid;
   entry_set_t                  hold_select;
+  logic [TOA_WIDTH-1:0]        readout_toa_max;
 
-  assign closed_valid = |entry_waiting;
-  assign readout_select = hold_valid ? hold_select : lowest(entry_waiting);
+  assign closed_valid = |entry_waiting & ~merge_active;
+  assign readout_select = merge_active ? merge_current : hold_valid ? hold_select : lowest(entry_waiting);
+  assign transfer_select = (closed_ready & closed_valid) ? readout_select : '0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_valid <= 1'b0;
       hold_select <= '0;
-    end else begin
+    end else if (!merge_active) begin
       hold_valid <= closed_valid & ~closed_ready;
       hold_select <= readout_select;
     end
@@ -377,6 +510,7 @@
     closed_toa = '0;
     closed_row = '0;
     closed_column = '0;
+    readout_toa_max = '0;
     for (int i = 0; i < ENTRIES; i++) begin
       if (readout_select[i]) begin
         closed_sum_e |= sum_e[i];
@@ -387,6 +521,7 @@
         closed_toa |= toa_min[i];
         closed_row |= earliest_row[i];
         closed_column |= earliest_column[i];
+        readout_toa_max |= toa_max[i];
       end
     end
   end
@@ -402,45 +537,144 @@
       entry_waiting <= '0;
       entry_evicted <= '0;
     end else begin
-      entry_open <= (entry_open & ~closing & ~evict_select) | open_select;
+      entry_open <= (entry_open & ~closing & ~evict_select & ~(merge_go ? merge_candidates : '0)) | open_select;
       entry_waiting <= (entry_waiting & ~transfer_select) | closing | evict_select;
       entry_evicted <= ((entry_evicted & ~open_select) | evict_select | stopped) & ~fresh;
     end
   end
 
+  // SLOT STATE
+  // A slot is released when its entry closes or stops, and moves to the winner when its entry is
+  // merged. The hit's fields are written into the lowest free slot whenever a hit waits, and the
+  // slot is taken only when the beat goes on.
+  // The release follows one cycle later, when the entry is no longer open and its slots no
+  // longer match. A hit that finds no free slot while a release is due waits for it. Stopped
+  // entries release nothing during a merge, so one owner test serves the release and the move.
+  entry_set_t                  release_entry;
+  entry_set_t                  owner_test;
+  logic [INDEX_WIDTH-1:0]      write_index;
+
+  assign write_index = index_of(write_select);
+  assign slot_take = consume & is_hit;
+  assign owner_test = merge_active ? merge_pending : release_entry;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      release_entry <= '0;
+    end else begin
+      release_entry <= closing | evict_select | (merge_busy ? '0 : stopped & entry_open & ~fresh);
+    end
+  end
+
+  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot
+    logic slot_clk;
+    logic slot_load;
+    logic slot_owned;
+
+    assign slot_load = is_hit & slot_target[s];
+    assign slot_owned = |(slot_owner[s] & owner_test);
+
+    evc_clock_gate u_slot_gate (
+      .clk(clk),
+      .enable(slot_load),
+      .test_enable(scan_en),
+      .gated_clk(slot_clk)
+    );
+
+    always_ff @(posedge slot_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        slot_column[s] <= '0;
+        slot_row[s] <= '0;
+        slot_toa[s] <= '0;
+      end else if (slot_load) begin
+        slot_column[s] <= beat_hit.column;
+        slot_row[s] <= beat_hit.row;
+        slot_toa[s] <= beat_hit.toa;
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        slot_valid[s] <= 1'b0;
+        slot_entry[s] <= '0;
+      end else begin
+        slot_valid[s] <= (slot_take & slot_target[s]) | slot_valid[s] & ~(slot_owned & ~merge_active);
+        if (slot_load) begin
+          slot_entry[s] <= write_index;
+        end else if (slot_owned & merge_active) begin
+          slot_entry[s] <= merge_winner_index;
+        end
+      end
+    end
+  end
+
   // UPDATE STAGE
-  // The joined entry's select drives every field of all 16 entries in the read mux, and the sums
+  // The joined entry's select drives every field of all entries in the read mux, and the sums
   // take copies of it of their own, so that each copy drives a quarter of that load. The read,
   // add and write back of a join must fit in one 8 ns cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
       update_open <= 1'b0;
+      update_merge <= 1'b0;
       update_select <= '0;
       fold_select <= '0;
       fold_select_e <= '0;
       fold_select_x <= '0;
       fold_select_y <= '0;
-      update_hit <= '0;
+      op_energy <= '0;
+      op_ex <= '0;
+      op_ey <= '0;
+      op_count <= '0;
+      op_toa_min <= '0;
+      op_toa_max <= '0;
+      op_row <= '0;
+      op_column <= '0;
+      op_late <= 1'b0;
+      op_zero_den <= 1'b0;
     end else begin
-      update_valid <= consume & is_hit;
-      update_open <= need_entry;
-      update_select <= write_select;
-      fold_select <= scan_active ? '0 : join_winner;
-      fold_select_e <= scan_active ? '0 : join_winner;
-      fold_select_x <= scan_active ? '0 : join_winner;
-      fold_select_y <= scan_active ? '0 : join_winner;
-      update_hit <= beat_hit;
+      update_valid <= slot_take | merge_active;
+      update_open <= need_entry & ~merge_active;
+      update_merge <= merge_active;
+      if (merge_active) begin
+        update_select <= merge_winner;
+        fold_select <= merge_winner;
+        fold_select_e <= merge_winner;
+        fold_select_x <= merge_winner;
+        fold_select_y <= merge_winner;
+        op_energy <= closed_sum_e;
+        op_ex <= closed_sum_ex;
+        op_ey <= closed_sum_ey;
+        op_count <= closed_count;
+        op_toa_min <= closed_toa;
+        op_toa_max <= readout_toa_max;
+        op_row <= closed_row;
+        op_column <= closed_column;
+        op_late <= closed_late;
+        op_zero_den <= closed_zero_den;
+      end else begin
+        update_select <= write_select;
+        fold_select <= scan_active ? '0 : join_winner;
+        fold_select_e <= scan_active ? '0 : join_winner;
+        fold_select_x <= scan_active ? '0 : join_winner;
+        fold_select_y <= scan_active ? '0 : join_winner;
+        op_energy <= SUM_E_WIDTH'(beat_hit.energy);
+        op_ex <= SUM_MOMENT_WIDTH'(beat_hit.ex);
+        op_ey <= SUM_MOMENT_WIDTH'(beat_hit.ey);
+        op_count <= 16'd1;
+        op_toa_min <= beat_hit.toa;
+        op_toa_max <= beat_hit.toa;
+        op_row <= beat_hit.row;
+        op_column <= beat_hit.column;
+        op_late <= beat_hit.late;
+        op_zero_den <= beat_hit.zero_den;
+      end
     end
   end
 
   // read port
   // The joined entry is read by its one-hot select, which reads zero for a
   // new cluster, so no index is decoded in front of the sums.
-  logic [COORD_WIDTH-1:0]      read_column_min;
-  logic [COORD_WIDTH-1:0]      read_column_max;
-  logic [COORD_WIDTH-1:0]      read_row_min;
-  logic [COORD_WIDTH-1:0]      read_row_max;
   logic [TOA_WIDTH-1:0]        read_toa_min;
   logic [TOA_WIDTH-1:0]        read_toa_max;
   logic [SUM_E_WIDTH-1:0]      read_sum_e;
@@ -454,10 +688,6 @@
   logic                        read_zero_den;
 
   always_comb begin
-    read_column_min = '0;
-    read_column_max = '0;
-    read_row_min = '0;
-    read_row_max = '0;
     read_toa_min = '0;
     read_toa_max = '0;
     read_sum_e = '0;
@@ -468,10 +698,6 @@
     read_earliest_column = '0;
     for (int i = 0; i < ENTRIES; i++) begin
       if (fold_select[i]) begin
-        read_column_min |= column_min[i];
-        read_column_max |= column_max[i];
-        read_row_min |= row_min[i];
-        read_row_max |= row_max[i];
         read_toa_min |= toa_min[i];
         read_toa_max |= toa_max[i];
         read_earliest_row |= earliest_row[i];
@@ -495,39 +721,40 @@
   assign read_zero_den = |(fold_select & any_zero_den);
 
   // new field values
+  // Only a merge can carry a sum past its width, and the sum then holds at its largest value.
   logic                        keep;           // join: fold into the fields read
   logic                        hit_earliest;
-  logic [COORD_WIDTH-1:0]      next_column_min;
-  logic [COORD_WIDTH-1:0]      next_column_max;
-  logic [COORD_WIDTH-1:0]      next_row_min;
-  logic [COORD_WIDTH-1:0]      next_row_max;
   logic [TOA_WIDTH-1:0]        next_toa_min;
   logic [TOA_WIDTH-1:0]        next_toa_max;
+  logic [SUM_E_WIDTH:0]        total_e;
+  logic [SUM_MOMENT_WIDTH:0]   total_ex;
+  logic [SUM_MOMENT_WIDTH:0]   total_ey;
   logic [SUM_E_WIDTH-1:0]      next_sum_e;
   logic [SUM_MOMENT_WIDTH-1:0] next_sum_ex;
   logic [SUM_MOMENT_WIDTH-1:0] next_sum_ey;
   logic [15:0]                 next_count;
   logic                        next_size_full;
+  logic [COORD_WIDTH-1:0]      next_earliest_row;
+  logic [COORD_WIDTH-1:0]      next_earliest_column;
 
   assign keep = ~update_open;
 
-  assign next_column_min = (keep & (read_column_min < update_hit.column)) ? read_column_min : update_hit.column;
-  assign next_column_max = (keep & (read_column_max > update_hit.column)) ? read_column_max : update_hit.column;
-  assign next_row_min = (keep & (read_row_min < update_hit.row)) ? read_row_min : update_hit.row;
-  assign next_row_max = (keep & (read_row_max > update_hit.row)) ? read_row_max : update_hit.row;
-  assign next_toa_min = (keep & ~earlier(update_hit.toa, read_toa_min)) ? read_toa_min : update_hit.toa;
-  assign next_toa_max = (keep & ~earlier(read_toa_max, update_hit.toa)) ? read_toa_max : update_hit.toa;
-
-  assign next_sum_e = read_sum_e + SUM_E_WIDTH'(update_hit.energy);
-  assign next_sum_ex = read_sum_ex + SUM_MOMENT_WIDTH'(update_hit.ex);
-  assign next_sum_ey = read_sum_ey + SUM_MOMENT_WIDTH'(update_hit.ey);
-  assign next_count = read_count + 16'd1;
+  assign next_toa_min = (keep & ~earlier(op_toa_min, read_toa_min)) ? read_toa_min : op_toa_min;
+  assign next_toa_max = (keep & ~earlier(read_toa_max, op_toa_max)) ? read_toa_max : op_toa_max;
+
+  assign total_e = read_sum_e + op_energy;
+  assign total_ex = read_sum_ex + op_ex;
+  assign total_ey = read_sum_ey + op_ey;
+  assign next_sum_e = total_e[SUM_E_WIDTH] ? '1 : total_e[SUM_E_WIDTH-1:0];
+  assign next_sum_ex = total_ex[SUM_MOMENT_WIDTH] ? '1 : total_ex[SUM_MOMENT_WIDTH-1:0];
+  assign next_sum_ey = total_ey[SUM_MOMENT_WIDTH] ? '1 : total_ey[SUM_MOMENT_WIDTH-1:0];
+  assign next_count = read_count + op_count;
   assign next_size_full = read_size_full | (next_count[15:6] != '0);
 
   // ENTRY GUARDS
-  // An entry stops taking hits once it holds 63 hits or its ToA span covers
-  // four 4,096-count pages. A stopped entry gets an empty column range, which
-  // no hit matches, keeps its flag for the record and closes on its window.
+  // An entry stops taking hits once it holds 63 hits or its ToA span covers four 4,096-count
+  // pages. A stopped entry releases its slots, keeps its flag for the record and closes on its
+  // window.
   for (genvar i = 0; i < ENTRIES; i++) begin : g_guard
     logic [3:0]           pages;
 
@@ -541,21 +768,21 @@
 
   // earliest pixel, ties broken on row then column
   assign hit_earliest = ~keep
-                      | earlier(update_hit.toa, read_toa_min)
-                      | (update_hit.toa == read_toa_min)
-                        & ({update_hit.row, update_hit.column} < {read_earliest_row, read_earliest_column});
-
-  // Each entry's fields have a clock gate, open in the cycles that update the entry, and its
-  // column range a second one, also open while a stopped entry is given its empty range. The
-  // enables stay behind the gates, so while scan_en holds every gate open the entries hold as before.
+                      | earlier(op_toa_min, read_toa_min)
+                      | (op_toa_min == read_toa_min)
+                        & ({op_row, op_column} < {read_earliest_row, read_earliest_column});
+
+  // The select drives two fields rather than the enables of every entry's copy
+  assign next_earliest_row = hit_earliest ? op_row : read_earliest_row;
+  assign next_earliest_column = hit_earliest ? op_column : read_earliest_column;
+
+  // Each entry's fields have a clock gate, open in the cycles that update the entry. The enable
+  // stays behind the gate, so while scan_en holds every gate open the entries hold as before.
   for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
     logic field_write;
-    logic range_write;
     logic field_clk;
-    logic range_clk;
 
     assign field_write = update_valid & update_select[i];
-    assign range_write = field_write | stopped[i] & ~fresh[i];
 
     evc_clock_gate u_field_gate (
       .clk(clk),
@@ -564,17 +791,8 @@
       .gated_clk(field_clk)
     );
 
-    evc_clock_gate u_range_gate (
-      .clk(clk),
-      .enable(range_write),
-      .test_enable(scan_en),
-      .gated_clk(range_clk)
-    );
-
     always_ff @(posedge field_clk or negedge rst_n) begin
       if (!rst_n) begin
-        row_min[i] <= '0;
-        row_max[i] <= '0;
         toa_min[i] <= '0;
         toa_max[i] <= '0;
         sum_e[i] <= '0;
@@ -584,34 +802,14 @@
         earliest_row[i] <= '0;
         earliest_column[i] <= '0;
       end else if (field_write) begin
-        row_min[i] <= next_row_min;
-        row_max[i] <= next_row_max;
         toa_min[i] <= next_toa_min;
         toa_max[i] <= next_toa_max;
         sum_e[i] <= next_sum_e;
         sum_ex[i] <= next_sum_ex;
         sum_ey[i] <= next_sum_ey;
         hit_count[i] <= next_count;
-        if (hit_earliest) begin
-          earliest_row[i] <= update_hit.row;
-          earliest_column[i] <= update_hit.column;
-        end
-      end
-    end
-
-    always_ff @(posedge range_clk or negedge rst_n) begin
-      if (!rst_n) begin
-        column_min[i] <= '0;
-        column_max[i] <= '0;
-      end else begin
-        if (field_write) begin
-          column_min[i] <= next_column_min;
-          column_max[i] <= next_column_max;
-        end
-        if (stopped[i] & ~fresh[i]) begin
-          column_min[i] <= '1;
-          column_max[i] <= '0;
-        end
+        earliest_row[i] <= next_earliest_row;
+        earliest_column[i] <= next_earliest_column;
       end
     end
   end
@@ -626,8 +824,8 @@
       for (int i = 0; i < ENTRIES; i++) begin
         if (update_valid & update_select[i]) begin
           size_full[i] <= next_size_full;
-          any_late[i] <= read_late | update_hit.late;
-          any_zero_den[i] <= read_zero_den | update_hit.zero_den;
+          any_late[i] <= read_late | op_late;
+          any_zero_den[i] <= read_zero_den | op_zero_den;
         end
       end
     end
diff -ruN a/rtl/evc_pkg.sv b/rtl/evc_pkg.sv
--- a/rtl/evc_pkg.sv
+++ b/rtl/evc_pkg.sv
@@ -18,6 +18,7 @@
 
   // CLUSTERING AND OUTPUT
   localparam int CLOSE_QUEUE = 4;
+  localparam int PIXEL_SLOTS = 64;
   localparam int ENERGY_WIDTH = 16;
   localparam int SUM_E_WIDTH = 22;
   localparam int MOMENT_WIDTH = 23;
