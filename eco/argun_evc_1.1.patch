diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -113,6 +113,7 @@
   logic [COORD_WIDTH-1:0]  row_high;
   logic                    consume;
   logic                    beat_load;
+  logic                    near_join;     // the table stage takes no new beat
 
   assign beat_load = ~beat_valid | consume;
 
@@ -138,10 +139,11 @@
         skid_drain <= energy_drain;
         skid_hit <= energy_hit;
       end
-      skid_valid <= skid_valid ? ~beat_load : energy_valid & ~beat_load;
+      skid_valid <= (skid_valid ? ~beat_load : energy_valid & ~beat_load) | (near_join & source_valid);
 
+      // near_join comes only with beat_load, and the beat that it holds back waits in the skid
+      beat_valid <= (beat_load ? source_valid : beat_valid) & ~near_join;
       if (beat_load) begin
-        beat_valid <= source_valid;
         beat_kind <= source_kind;
         beat_hit <= source_hit;
         toa_low <= source_hit.toa - cluster_window;
@@ -181,6 +183,9 @@
   entry_set_t                  update_select;
   entry_set_t                  fold_select;    // the joined entry, none for a new cluster
   hit_t                        update_hit;
+  entry_set_t                  near;           // two more hits may stop the entry
+  entry_set_t                  stopped;        // the entry has reached a bound
+  entry_set_t                  fresh;          // the update stage opens the entry
 
   // NEIGHBOURHOOD OF THE HIT
   logic                        is_hit;
@@ -276,6 +281,13 @@
   assign consume = beat_valid & ~scan_active & (~need_entry | any_free);
   assign need_evict = need_entry & (&entry_open) & ~any_closing & ~scan_active;
 
+  // A hit that joins an entry near its bound is followed by two empty cycles,
+  // one while the hit is written and one while a stopped entry gets its empty
+  // column range, so the next beat meets the entry as stopped and has no held
+  // hit to join through.
+  assign near_join = consume & is_hit & |(join_winner & near)
+                   | update_valid & ~beat_valid & |(fold_select & near);
+
   // Selects are formed without consume, which waits for the whole match: a
   // join always goes ahead outside a scan, and target is empty without a free entry.
   assign open_select = (need_entry & ~scan_active) ? target : '0;
@@ -384,7 +396,7 @@
     end else begin
       entry_open <= (entry_open & ~closing & ~evict_select) | open_select;
       entry_waiting <= (entry_waiting & ~transfer_select) | closing | evict_select;
-      entry_evicted <= (entry_evicted & ~open_select) | evict_select;
+      entry_evicted <= ((entry_evicted & ~open_select) | evict_select | stopped) & ~fresh;
     end
   end
 
@@ -489,6 +501,21 @@
   assign next_count = read_count + 16'd1;
   assign next_size_full = read_size_full | (next_count[15:6] != '0);
 
+  // ENTRY GUARDS
+  // An entry stops taking hits once it holds 63 hits or its ToA span covers
+  // four 4,096-count pages. A stopped entry gets an empty column range, which
+  // no hit matches, keeps its flag for the record and closes on its window.
+  for (genvar i = 0; i < ENTRIES; i++) begin : g_guard
+    logic [3:0]           pages;
+
+    assign pages = toa_max[i][TOA_WIDTH-1 -: 4] - toa_min[i][TOA_WIDTH-1 -: 4];
+    assign stopped[i] = size_full[i] | (&hit_count[i][5:0]) | pages[3] | pages[2];
+    assign fresh[i] = update_valid & update_select[i] & update_open;
+
+    // Two hits add at most 2 x 2,047 counts, so below two pages they cannot stop it
+    assign near[i] = size_full[i] | (&hit_count[i][5:2]) & (|hit_count[i][1:0]) | pages[3] | pages[2] | pages[1];
+  end
+
   // earliest pixel, ties broken on row then column
   assign hit_earliest = ~keep
                       | earlier(update_hit.toa, read_toa_min)
@@ -535,6 +562,10 @@
             earliest_column[i] <= update_hit.column;
           end
         end
+        if (stopped[i] & ~fresh[i]) begin
+          column_min[i] <= '1;
+          column_max[i] <= '0;
+        end
       end
     end
   end
diff -ruN a/model/evc_model_pkg.sv b/model/evc_model_pkg.sv
--- a/model/evc_model_pkg.sv
+++ b/model/evc_model_pkg.sv
@@ -5,6 +5,8 @@
   localparam int BINS = 64;
   localparam int REORDER_WINDOW = 8;
   localparam int SIZE_MAX = 63;
+  localparam int HITS_MAX = 63;      // the guard stops an entry at this count
+  localparam int PAGES_MAX = 4;      // or at this span in 4,096-count pages
   localparam longint SUM_E_MASK = (64'd1 << 22) - 1;
   localparam longint SUM_MOMENT_MASK = (64'd1 << 29) - 1;
 
@@ -12,7 +14,7 @@
   localparam int FLAG_ZERO_SUM = 0;
   localparam int FLAG_ZERO_DEN = 1;
   localparam int FLAG_LATE = 2;
-  localparam int FLAG_EVICTED = 3;
+  localparam int FLAG_SPLIT = 3;
 
   // HIT WORD FIELDS
   function automatic logic [39:0] hit_word(int column, int row, int tot, int toa);
@@ -165,6 +167,7 @@
     int early_col [];
     bit any_late [];
     bit any_zero_den [];
+    bit stopped [];
 
     // results
     logic [63:0] records [$];
@@ -202,6 +205,7 @@
       early_col = new[entries];
       any_late = new[entries];
       any_zero_den = new[entries];
+      stopped = new[entries];
       clear();
     endfunction
 
@@ -250,10 +254,17 @@
       logic [15:0] late;
       early = tmin[i] - window[15:0];
       late = tmax[i] + window[15:0];
-      return valid[i] && column >= cmin[i] - 1 && column <= cmax[i] + 1 && row >= rmin[i] - 1 &&
+      return valid[i] && !stopped[i] && column >= cmin[i] - 1 && column <= cmax[i] + 1 && row >= rmin[i] - 1 &&
              row <= rmax[i] + 1 && diff16(toa, early) >= 0 && diff16(late, toa) >= 0;
     endfunction
 
+    // span and size guard, on the entry as the hit leaves it
+    function bit guard_reached(int i);
+      logic [3:0] pages;
+      pages = tmax[i][15:12] - tmin[i][15:12];
+      return count[i] >= HITS_MAX || int'(pages) >= PAGES_MAX;
+    endfunction
+
     function void close(int i, bit evicted);
       longint energy;
       int flags;
@@ -279,7 +290,7 @@
       end
       flags[FLAG_ZERO_DEN] = any_zero_den[i];
       flags[FLAG_LATE] = any_late[i];
-      flags[FLAG_EVICTED] = evicted;
+      flags[FLAG_SPLIT] = evicted | stopped[i];
       if (energy > 65535) energy = 65535;
       records.push_back(make_record(flags, size[i], int'(energy), early_toa[i], entry_y, entry_x));
       records_made++;
@@ -341,6 +352,7 @@
         end
         any_late[chosen] |= late;
         any_zero_den[chosen] |= zero_den;
+        stopped[chosen] = guard_reached(chosen);
         return;
       end
 
@@ -369,6 +381,7 @@
       early_col[chosen] = column;
       any_late[chosen] = late;
       any_zero_den[chosen] = zero_den;
+      stopped[chosen] = 0;
       if (open_entries() > most_open) most_open = open_entries();
     endfunction
 
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -2961,6 +2961,188 @@
     end
     wait_quiet("order, energy window");
     conservation("order, energy window", sent, 0, 1, records_base, rejected_base, hits_base, late_base);
+
+    // HOT PIXELS
+    // One pixel fires every 20 counts at the reset window, another at steps of up to the widest
+    // window. The second fires in pairs one count apart, so the hit after a span stop reaches the
+    // table in the next cycle.
+    add_site(6, 20);
+    add_site(20, 50);
+    add_site(38, 20);
+    add_site(52, 50);
+    add_site(70, 20);
+    add_site(84, 50);
+    add_site(102, 20);
+    add_site(116, 50);
+    load_pixel(45, 35, identity);
+    load_pixel(90, 35, identity);
+    lockstep_slack = 32;
+    hot_stretch("order, hot pixel at TW 32", 45, 35, 32, 64'd262144 - 64'd15000, 40000, 20, 20, 0, 10, 40, 0);
+    hot_stretch("order, slow pixel at TW 2047", 90, 35, 2047, 64'd393216 - 64'd25000, 60000, 250, 2047, 1, 200, 400, 1);
+    lockstep_slack = -1;
+  endtask
+
+  // HOT PIXEL STRETCH
+  // Every hit of the pixel carries HOT_TOT of energy, so a record's energy gives its hits, which
+  // the size field cannot show above 63.
+  localparam int HOT_TOT = 200;
+  localparam int GUARD_HITS = 63;
+  localparam int GUARD_PAGES = 4;
+
+  task automatic hot_stretch(string label, int column, int row, int window, longint first, int span,
+                             int step_low, int step_high, int pair_every, int gap_low, int gap_high, bit by_span);
+    logic [31:0] start_counts [7];
+    logic [31:0] end_counts [7];
+    logic [63:0] none [$];
+    longint hot_time [$];
+    longint next_time;
+    int weight [4];
+    int accepted_before;
+    int firing;
+    int hits;
+    int records_hits;
+    int stopped_full;
+    int stopped_span;
+    int chunks;
+    int stopped_paired;
+    weight = '{1, 1, 1, 1};
+    configure(150, 40000, window);
+    read_counters(start_counts);
+    model.clear();
+    segment_first = accepted_ids.size();
+    accepted_before = accepted_total;
+
+    // stimulus, then every port queue in ToA order
+    gen_time = first;
+    while (gen_time < first + longint'(span))
+      make_clusters(int'((first + longint'(span) - gen_time) / longint'(gap_high)) + 1, 1, 4, gap_low, gap_high, weight,
+                    30, window);
+    next_time = first;
+    firing = 0;
+    while (next_time < first + longint'(span)) begin
+      void'(new_hit(column, row, HOT_TOT, next_time));
+      hot_time.push_back(next_time);
+      if (pair_every > 0 && firing % pair_every == pair_every - 1) begin
+        void'(new_hit(column, row, HOT_TOT, next_time + 1));
+        hot_time.push_back(next_time + 1);
+      end
+      firing++;
+      next_time += longint'(pick(step_low, step_high));
+    end
+    sort_port_queues();
+
+    wait_quiet(label);
+    model_segment(1);
+    read_counters(end_counts);
+    hits = accepted_total - accepted_before;
+
+    // the pixel's records against the guard, then every record against the model
+    check_hot_records(label, column, row, hot_time, records_hits, chunks, stopped_full, stopped_span, stopped_paired);
+    foreach (received[i])
+      if (!is_hot_record(received[i], column, row)) records_hits += record_size(received[i]);
+    $display("%s: %0d hits of pixel (%0d, %0d) in %0d records, %0d stopped at %0d hits, %0d at the span bound, %0d %s",
+             label, hot_time.size(), column, row, chunks, stopped_full, GUARD_HITS, stopped_span, stopped_paired,
+             "with a hit one count later");
+    if (!by_span && (stopped_full == 0 || stopped_span != 0))
+      fail($sformatf("%s: the pixel's entries did not stop at %0d hits alone", label, GUARD_HITS));
+    if (by_span && (stopped_span < 2 || stopped_paired == 0))
+      fail($sformatf("%s: %0d entries stopped at the span bound, %0d of them with a hit one count later", label,
+                     stopped_span, stopped_paired));
+    compare_records_now(label, 0, none);
+    if (model.evictions != 0 || model.late_hits != 0)
+      fail($sformatf("%s: the stimulus is not order-free, the model evicted %0d entries and saw %0d late hits", label,
+                     model.evictions, model.late_hits));
+
+    // conservation and counters
+    expect_equal({label, ": HITS_IN against hits accepted"}, end_counts[0] - start_counts[0], hits);
+    expect_equal({label, ": hits in records and rejected clusters"}, records_hits + int'(end_counts[4] - start_counts[4]),
+                 hits);
+    expect_equal({label, ": HITS_IN"}, end_counts[0] - start_counts[0], model.hits);
+    expect_equal({label, ": HITS_LATE"}, end_counts[1] - start_counts[1], model.late_hits);
+    expect_equal({label, ": RECORDS"}, end_counts[2] - start_counts[2], model.records_made);
+    expect_equal({label, ": REJECTED"}, end_counts[3] - start_counts[3], model.rejected);
+    expect_equal({label, ": REJECTED_HITS"}, end_counts[4] - start_counts[4], model.rejected_hits);
+    expect_equal({label, ": EVICTIONS"}, end_counts[5] - start_counts[5], model.evictions);
+    expect_equal({label, ": FLUSHES"}, end_counts[6] - start_counts[6], model.flushes);
+    $display("%s: %0d hits accepted, %0d in records, %0d in rejected clusters", label, hits, records_hits,
+             end_counts[4] - start_counts[4]);
+  endtask
+
+  // port queues in ToA order
+  function automatic void sort_port_queues();
+    for (int k = 0; k < 4; k++) begin
+      longint keys [$];
+      foreach (port_queue[k][i]) keys.push_back((hit_time_of[port_queue[k][i]] << 22) | longint'(port_queue[k][i]));
+      keys.sort();
+      port_queue[k].delete();
+      foreach (keys[i]) port_queue[k].push_back(int'(keys[i] & 64'h3fffff));
+    end
+  endfunction
+
+  // HITS_IN to FLUSHES
+  task automatic read_counters(output logic [31:0] value [7]);
+    for (int i = 0; i < 7; i++) core_read(CORE_HITS_IN + 13'(i), value[i]);
+  endtask
+
+  // a cluster of the pixel alone has its entry point at the pixel's centre
+  function automatic bit is_hot_record(logic [63:0] record, int column, int row);
+    return int'(record[10:0]) == 16 * column && int'(record[21:11]) == 16 * row;
+  endfunction
+
+  // The pixel's hits are walked in time order through the guard, and each entry must come out as
+  // one record that starts at its first hit's ToA, flagged split when the entry stopped.
+  task automatic check_hot_records(string label, int column, int row, const ref longint hot_time [$],
+                                   output int records_hits, output int chunks, output int stopped_full,
+                                   output int stopped_span, output int stopped_paired);
+    int by_toa [int];
+    int found;
+    int first;
+    records_hits = 0;
+    stopped_full = 0;
+    stopped_span = 0;
+    stopped_paired = 0;
+    foreach (received[i]) begin
+      if (!is_hot_record(received[i], column, row)) continue;
+      records_hits += record_energy(received[i]) / HOT_TOT;
+      if (by_toa.exists(int'(received[i][37:22])))
+        fail($sformatf("%s: two records of the pixel start at ToA %0d", label, received[i][37:22]));
+      by_toa[int'(received[i][37:22])] = i;
+    end
+    found = 0;
+    chunks = 0;
+    first = 0;
+    while (first < hot_time.size()) begin
+      int last;
+      int pages;
+      bit stopped;
+      logic [15:0] start;
+      last = first;
+      forever begin
+        pages = int'((hot_time[last] >> 12) - (hot_time[first] >> 12)) % 16;
+        stopped = (last - first + 1 >= GUARD_HITS) || (pages >= GUARD_PAGES);
+        if (stopped || last == hot_time.size() - 1) break;
+        last++;
+      end
+      start = 16'(hot_time[first]);
+      if (!by_toa.exists(int'(start))) begin
+        fail($sformatf("%s: no record of the pixel starts at its hit %0d (ToA %0d), which opens an entry of %0d hits",
+                       label, first, start, last - first + 1));
+      end else begin
+        logic [63:0] record;
+        record = received[by_toa[int'(start)]];
+        found++;
+        expect_equal($sformatf("%s: hits of the record starting at ToA %0d", label, start),
+                     record_energy(record) / HOT_TOT, last - first + 1);
+        expect_equal($sformatf("%s: split flag of the record starting at ToA %0d", label, start), record[63], stopped);
+      end
+      chunks++;
+      if (stopped && last - first + 1 >= GUARD_HITS) stopped_full++;
+      else if (stopped) stopped_span++;
+      if (stopped && last + 1 < hot_time.size() && hot_time[last + 1] == hot_time[last] + 1) stopped_paired++;
+      first = last + 1;
+    end
+    if (found != chunks || by_toa.size() != chunks)
+      fail($sformatf("%s: %0d records of the pixel received, %0d expected", label, by_toa.size(), chunks));
   endtask
 
   initial begin : main
