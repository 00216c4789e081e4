diff -ruN a/model/evc_model_pkg.sv b/model/evc_model_pkg.sv
--- a/model/evc_model_pkg.sv
+++ b/model/evc_model_pkg.sv
@@ -180,6 +180,7 @@
     int evictions;
     int flushes;
     int most_open;
+    int opened_with [int];   // entries open just after an open, and how often
     int missing_calibration;
     int overflows;
 
@@ -222,6 +223,7 @@
       evictions = 0;
       flushes = 0;
       most_open = 0;
+      opened_with.delete();
       missing_calibration = 0;
       overflows = 0;
     endfunction
@@ -382,7 +384,23 @@
       any_late[chosen] = late;
       any_zero_den[chosen] = zero_den;
       stopped[chosen] = 0;
-      if (open_entries() > most_open) most_open = open_entries();
+      note_open();
+    endfunction
+
+    function void note_open();
+      int open;
+      open = open_entries();
+      if (open > most_open) most_open = open;
+      if (opened_with.exists(open)) opened_with[open]++;
+      else opened_with[open] = 1;
+    endfunction
+
+    // opens that left more than limit entries open
+    function int opens_above(int limit);
+      int n;
+      n = 0;
+      foreach (opened_with[open]) if (open > limit) n += opened_with[open];
+      return n;
     endfunction
 
   endclass
diff -ruN a/rtl/argun_evc.sv b/rtl/argun_evc.sv
--- a/rtl/argun_evc.sv
+++ b/rtl/argun_evc.sv
@@ -2,7 +2,7 @@
 module argun_evc
   import evc_pkg::*;
 #(
-  parameter int CLUSTER_ENTRIES = 16
+  parameter int CLUSTER_ENTRIES = 24
 ) (
   // CLOCKS AND RESET
   input  logic        clk_core,
diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -2,7 +2,7 @@
 module evc_cluster
   import evc_pkg::*;
 #(
-  parameter int CLUSTER_ENTRIES = 16
+  parameter int CLUSTER_ENTRIES = 24
 ) (
   input  logic                        clk,
   input  logic                        rst_n,
@@ -308,7 +308,9 @@
   logic                        scan_last;
   logic [TOA_WIDTH-1:0]        scan_toa_min;
 
-  assign scan_toa_min = toa_min[scan_index];
+  // An index past the table never comes up during a scan, but the read is defined there as well,
+  // so that every state of the register has one value for the equivalence check
+  assign scan_toa_min = (scan_index <= LAST_INDEX) ? toa_min[scan_index] : '0;
   assign scan_replace = (scan_index == '0) | earlier(scan_toa_min, oldest_toa);
   assign scan_last = scan_active & (scan_index == LAST_INDEX);
 
@@ -337,7 +339,8 @@
         scan_index <= '0;
       end else if (scan_active) begin
         scan_active <= ~scan_last;
-        scan_index <= scan_index + 1'b1;
+        // Back to 0 after the last entry, since at 20 or 24 entries the index would pass the table
+        scan_index <= scan_last ? '0 : scan_index + 1'b1;
         if (scan_replace) begin
           oldest_index <= scan_index;
           oldest_toa <= scan_toa_min;
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -41,7 +41,7 @@
   localparam int STATUS_BUSY = 0;
 
   // the design's default table size
-  localparam int CLUSTER_ENTRIES = 16;
+  localparam int CLUSTER_ENTRIES = 24;
   localparam int EVENT_FIFO_DEPTH = 8;
 
   // CLOCKS
@@ -73,9 +73,10 @@
     return 2.0 * core_half;
   endfunction
 
-  // The reorder buffer's idle time (IDLE_CYCLES core cycles), and a wait that covers it with the
-  // pipeline before and after it: 2,000 ns at the 10 ns period the bench was first written for.
-  localparam int IDLE_CYCLES = 64;
+  // The reorder buffer's idle time, which the design counts in core cycles: 80 are 640 ns at the
+  // 8 ns period, the time that release 2.0 gave with 64 cycles of 10 ns. IDLE_FLUSH_CYCLES is a
+  // wait that covers it with the pipeline before and after it, 1,600 ns at 8 ns.
+  localparam int IDLE_CYCLES = 80;
   localparam int IDLE_FLUSH_CYCLES = 200;
 
   // The ring runs at a whole number of core periods in every run but the ring test, so that
@@ -323,12 +324,24 @@
     return lockstep_slack < 0 || hit_time_of[port_queue[k][0]] <= oldest_waiting() + longint'(lockstep_slack);
   endfunction
 
+  // With pacing set, a port offers a hit no earlier than its ToA read as time: pace_first is the
+  // count at pace_origin, and one count is the matrix's 10 ns.
+  localparam real COUNT_NS = 10.0;
+  bit pacing = 1'b0;
+  longint pace_first = 0;
+  realtime pace_origin = 0.0;
+
+  function automatic realtime due_time(int id);
+    return pace_origin + real'(hit_time_of[id] - pace_first) * COUNT_NS;
+  endfunction
+
   task automatic offer_hit(int k);
     int id;
     if (!ports_open || port_queue[k].size() == 0 || ro_edges < hold_until[k]) return;
     id = port_queue[k][0];
     if (ordered_mode && (id != next_in_order || ro_edges < ordered_edge + 2)) return;
     if (!may_offer(k)) return;
+    if (pacing && $realtime < due_time(id)) return;
     if (ro_edges > force_until[k] && !timing_chance(port_load[k])) return;
     void'(port_queue[k].pop_front());
     presented[k] = id;
@@ -1383,6 +1396,198 @@
     check_counters("unequal");
   endtask
 
+  // REAL-TIME TRAFFIC
+  // Order-free clusters of one to four hits are offered when their ToA comes round, at 1.25 hits a
+  // ToA count (125 Mhit/s) and at 1.0 (100 Mhit/s), each at TW = 4 and at the reset value of 32. An
+  // entry stays open in ToA time, so the table's peak follows the hits per count and not the core
+  // clock. Gaps between clusters are drawn evenly from 0 to twice their mean.
+  // A second model with a table too large to fill gives the entries that the traffic asks for.
+  // At TW = 4 and 125 Mhit/s the table must evict nothing. Where the model evicts, the records
+  // depend on the order of hits inside a bin, which the merge decides, so they are checked by
+  // conservation and the evictions are reported. Everywhere else they are compared with the model.
+  localparam int REALTIME_CLUSTERS = 1600;
+  localparam int REALTIME_WIDE_CLUSTERS = 800;     // at TW = 32, where the table scans often
+  localparam int REALTIME_DEMAND_ENTRIES = 256;
+  localparam realtime REALTIME_LEAD_NS = 500.0;    // from the last ring access to the first hit
+  localparam real REALTIME_RATE_TOLERANCE = 0.1;
+
+  logic [31:0] realtime_counts [7];
+
+  // the traffic's own demand, through a table that never fills
+  evc_model demand = new(REALTIME_DEMAND_ENTRIES);
+  evc_reorder_model demand_reorder = new(demand);
+
+  task automatic realtime_demand(int first_accept, int window);
+    longint keys [$];
+    demand = new(REALTIME_DEMAND_ENTRIES);
+    demand.calibration = model.calibration;
+    demand.window = window;
+    demand_reorder = new(demand);
+    for (int i = first_accept; i < accepted_ids.size(); i++)
+      keys.push_back((hit_time_of[accepted_ids[i]] << 22) | longint'(accepted_ids[i]));
+    keys.sort();
+    foreach (keys[i]) begin
+      int id;
+      logic [39:0] word;
+      id = int'(keys[i] & 64'h3fffff);
+      word = hit_word_of[id];
+      demand_reorder.write(word);
+    end
+    demand_reorder.idle();
+  endtask
+
+  function automatic longint realtime_energy(int first_accept);
+    longint total;
+    total = 0;
+    for (int i = first_accept; i < accepted_ids.size(); i++) begin
+      int energy;
+      bit zero_den;
+      model.energy_of(hit_word_of[accepted_ids[i]], energy, zero_den);
+      total += longint'(energy);
+    end
+    return total;
+  endfunction
+
+  task automatic realtime_pass(int rate, int window);
+    logic [31:0] counts [7];
+    int weight [4];
+    string label;
+    int clusters;
+    int first_id;
+    int first_accept;
+    int hits;
+    int dut_evictions;
+    int model_evictions;
+    int split;
+    int sizes;
+    int gap_high;
+    longint energy_sent;
+    longint energy_received;
+    longint first_count;
+    longint last_count;
+    realtime lag;
+    realtime worst_lag;
+    realtime total_lag;
+    real offered;
+    real taken;
+    real mevents;
+    weight = '{1, 1, 1, 1};
+    label = $sformatf("realtime %0d Mhit/s, TW %0d", rate, window);
+    clusters = window > 4 ? REALTIME_WIDE_CLUSTERS : REALTIME_CLUSTERS;
+    // clusters average 2.5 hits, so the mean gap is 250 / rate counts
+    gap_high = 500 / rate;
+    core_write(CORE_WINDOW, window);
+    model_evictions = -model.evictions;
+    model.most_open = 0;
+
+    // the hits wait at the ports until the pace is set
+    pacing = 1'b1;
+    pace_origin = 1.0e12;
+    first_id = hit_word_of.size();
+    first_accept = accepted_ids.size();
+    make_clusters(clusters, 1, 4, 0, gap_high, weight, 30, window);
+    sort_port_queues();
+    hits = hit_word_of.size() - first_id;
+    first_count = hit_time_of[first_id];
+    last_count = hit_time_of[first_id];
+    for (int id = first_id; id < hit_word_of.size(); id++) begin
+      if (hit_time_of[id] < first_count) first_count = hit_time_of[id];
+      if (hit_time_of[id] > last_count) last_count = hit_time_of[id];
+    end
+    offered = real'(hits) / real'(last_count - first_count + 1) * 1000.0 / COUNT_NS;
+    if (magnitude(offered / real'(rate) - 1.0) > REALTIME_RATE_TOLERANCE)
+      fail($sformatf("%s: the stimulus gives %0.2f Mhit/s in ToA time", label, offered));
+    pace_first = first_count;
+    pace_origin = $realtime + REALTIME_LEAD_NS;
+    wait_quiet(label);
+    pacing = 1'b0;
+
+    // arrival against ToA
+    worst_lag = 0.0;
+    total_lag = 0.0;
+    for (int i = first_accept; i < accepted_ids.size(); i++) begin
+      lag = accepted_time[i] - due_time(accepted_ids[i]);
+      total_lag += lag;
+      if (lag > worst_lag) worst_lag = lag;
+    end
+
+    // hits taken and records sent, each from its first to its last
+    taken = real'(accepted_ids.size() - first_accept - 1) / (accepted_time[accepted_ids.size() - 1] - accepted_time[first_accept]) * 1000.0;
+    split = 0;
+    sizes = 0;
+    energy_received = 0;
+    foreach (received[i]) begin
+      if (received[i][63]) split++;
+      sizes += record_size(received[i]);
+      energy_received += longint'(record_energy(received[i]));
+    end
+    mevents = 0.0;
+    if (received.size() > 1) mevents = real'(received.size() - 1) / (received_time[received.size() - 1] - received_time[0]) * 1000.0;
+
+    realtime_demand(first_accept, window);
+    energy_sent = realtime_energy(first_accept);
+
+    model_segment(1);
+    model_evictions += model.evictions;
+    read_counters(counts);
+    for (int i = 0; i < 7; i++) begin
+      logic [31:0] now;
+      now = counts[i];
+      counts[i] = now - realtime_counts[i];
+      realtime_counts[i] = now;
+    end
+    dut_evictions = int'(counts[5]);
+    $display("REALTIME rate=%0d tw=%0d entries=%0d most_open=%0d demand=%0d above16=%0d above20=%0d above24=%0d evictions=%0d model_evictions=%0d split=%0d records=%0d mevents=%0.2f mhits=%0.2f taken_mhits=%0.2f hits=%0d mean_lag_ns=%0.1f worst_lag_ns=%0.1f",
+             rate, window, CLUSTER_ENTRIES, model.most_open, demand.most_open, demand.opens_above(16), demand.opens_above(20),
+             demand.opens_above(24), dut_evictions, model_evictions, split, received.size(), mevents, offered, taken, hits,
+             total_lag / real'(hits), worst_lag);
+
+    // conservation, whatever the order
+    expect_equal({label, ": HITS_IN against hits sent"}, counts[0], hits);
+    expect_equal({label, ": HITS_LATE"}, counts[1], 0);
+    expect_equal({label, ": RECORDS against records received"}, counts[2], received.size());
+    expect_equal({label, ": hits in records and rejected clusters"}, sizes + int'(counts[4]), hits);
+    expect_equal({label, ": energy in records"}, energy_received, energy_sent);
+    expect_equal({label, ": split records against EVICTIONS"}, split, dut_evictions);
+    expect_equal({label, ": FLUSHES"}, counts[6], 1);
+    if ((dut_evictions == 0) != (model_evictions == 0))
+      fail($sformatf("%s: the design evicted %0d clusters and the model %0d", label, dut_evictions, model_evictions));
+    if (rate == 125 && window == 4 && dut_evictions != 0)
+      fail($sformatf("%s: a table of %0d entries evicted %0d clusters, with %0d entries asked for", label,
+                     CLUSTER_ENTRIES, dut_evictions, demand.most_open));
+
+    // records against the model, where no eviction made them depend on the order
+    if (model_evictions == 0) begin
+      logic [63:0] none [$];
+      compare_records_now(label, 0, none);
+    end else begin
+      $display("%s: %0d records received, %0d from the model in ToA order, compared by conservation", label,
+               received.size(), model.records.size());
+      model.records.delete();
+      received.delete();
+      received_time.delete();
+    end
+  endtask
+
+  task automatic test_realtime();
+    int rates [2];
+    int windows [2];
+    start_run(ring_period(), 3_000_000.0);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 4; k++)
+      for (int i = 0; i < 16; i++) add_site(32 * k + 4 + 7 * (i % 4), 10 + 8 * (i / 4));
+    configure(0, 65535, 4);
+    set_ctrl(CTRL_CORE_CLK_EN);
+    read_counters(realtime_counts);
+    rates = '{125, 100};
+    windows = '{4, 32};
+    /* verilator unroll_disable */
+    foreach (rates[r]) begin
+      /* verilator unroll_disable */
+      foreach (windows[w]) realtime_pass(rates[r], windows[w]);
+    end
+  endtask
+
   // CLOCK STOPS
   // A stopped clk_ro longer than the idle time lets the core flush, so such stops start a new
   // segment of the model. Shorter stops stay well inside the idle time.
@@ -1871,6 +2076,52 @@
     #(500.0);
   endtask
 
+  // STROBE RIGHT AFTER THE CHIP RESET
+  // A WRITE_CORE frame of CLUSTER_WINDOW is shifted in whole, and rst_n falls before its strobe.
+  // The strobe comes at the first clk_cfg edge after rst_n rises and stays high over the edges in
+  // which the ring leaves reset and its register file opens. The reset cleared the segment, so
+  // every one of these strobes finds the NOP frame: nothing is written, no core op starts, and
+  // the segment shifts out zeros.
+  localparam int RESET_STROBE_EDGES = 4;
+  localparam int RESET_STROBE_WINDOW = 5;
+
+  task automatic check_strobe_after_reset(bit scan_test);
+    logic [79:0] frame;
+    logic [31:0] value;
+    string label;
+    label = scan_test ? "strobe after the chip reset, test mode" : "strobe after the chip reset";
+    frame = {OP_WRITE_CORE, CORE_WINDOW, 64'(RESET_STROBE_WINDOW)};
+    test_mode = scan_test;
+    wait (ring_posted == ring_finished);
+    @(negedge clk_cfg);
+    for (int i = 79; i >= 0; i--) begin
+      cfg_sdi <= frame[i];
+      cfg_stb <= 1'b0;
+      @(negedge clk_cfg);
+    end
+    cfg_sdi <= 1'b0;
+    rst_n = 1'b0;
+    #(400.0);
+    @(negedge clk_cfg);
+    rst_n = 1'b1;
+    ctrl_shadow = 32'd0;
+    cfg_stb <= 1'b1;
+    repeat (RESET_STROBE_EDGES) @(posedge clk_cfg);
+    @(negedge clk_cfg);
+    cfg_stb <= 1'b0;
+
+    reg_read(REG_CTRL, value);
+    if (ring_result[0] !== 80'd0) fail($sformatf("%s: the ring segment held %h", label, ring_result[0]));
+    expect_equal({label, ": CTRL"}, value, 0);
+    reg_read(REG_STATUS, value);
+    expect_equal({label, ": STATUS"}, value, 0);
+    core_read(CORE_WINDOW, value);
+    expect_equal({label, ": CLUSTER_WINDOW"}, value, 32);
+    $display("%s: %0d strobes from the first clk_cfg edge after rst_n rose executed nothing", label, RESET_STROBE_EDGES);
+    test_mode = 1'b0;
+    #(500.0);
+  endtask
+
   // CHIP RESET
   // rst_n falls at a random point while single-hit clusters flow, with the ports offering through
   // it. Afterwards the registers hold their reset values and the run goes on with them.
@@ -1964,6 +2215,8 @@
     check_counters("chip reset", 1'b1, 1000);
     check_stepped_wakeup();
     check_test_mode_reset();
+    check_strobe_after_reset(1'b0);
+    check_strobe_after_reset(1'b1);
   endtask
 
   // PORT RESETS
@@ -3053,21 +3306,21 @@
     end_ordered();
     checkpoint("ToA wrap", 0);
 
-    // TABLE EVICTION: twenty entries open at once; the oldest first ToA goes, and a hit beside an
-    // evicted entry opens a new one
+    // TABLE EVICTION: four entries more than the table holds open at once; the oldest first ToA
+    // goes, and a hit beside an evicted entry opens a new one
     core_write(CORE_WINDOW, 100);
     begin_ordered();
     base = 3000 * 16;
     /* verilator unroll_disable */
-    for (int i = 0; i < 20; i++) void'(grid_hit(i, 300, base + i));
-    void'(new_hit(1, 40, 300, base + 20));
+    for (int i = 0; i < CLUSTER_ENTRIES + 4; i++) void'(grid_hit(i, 300, base + i));
+    void'(new_hit(1, 40, 300, base + CLUSTER_ENTRIES + 4));
     end_ordered();
     checkpoint("table eviction", 0);
 
     // WRITE STALL: 1,124 hits of one pixel, taken in turn over one, two or seven bins inside the
     // window, form one cluster, so the drain reads a hit a cycle. The pages of the bins interleave
     // in the buffer. The full buffer stalls the write side, and the stall lets the drain move at
-    // once, so the hit port waits far less than the idle time.
+    // once, so the hit port waits far less than the idle time, under half of it.
     core_write(CORE_WINDOW, 4);
     bin_list = '{1, 2, 7};
     foreach (bin_list[variant]) begin
@@ -3085,8 +3338,8 @@
       for (int i = fill_first + 1; i < accepted_time.size(); i++)
         if (accepted_time[i] - accepted_time[i - 1] > longest_stall) longest_stall = accepted_time[i] - accepted_time[i - 1];
       $display("write stall over %0d bins: the hit port waited at most %0.1f ns between two hits", spread, longest_stall);
-      if (longest_stall >= 64.0 * 2.0 * core_half)
-        fail($sformatf("write stall over %0d bins: the hit port waited %0.1f ns, as long as the idle time", spread, longest_stall));
+      if (longest_stall >= real'(IDLE_CYCLES) * core_period() / 2.0)
+        fail($sformatf("write stall over %0d bins: the hit port waited %0.1f ns, half the idle time or more", spread, longest_stall));
       model_segment(0);
       compare_records_now("write stall", 0, none);
     end
@@ -3122,6 +3375,149 @@
     check_counters("reorder");
   endtask
 
+  // STRAGGLER AT THE IDLE LIMIT
+  // A hit H1 finds the buffer empty and waits at the drain's start, seven bins behind it, until the
+  // idle time has passed. A straggler H2, beside it and one count older, in the bin before, follows
+  // through the same port. Both cross the same empty hit FIFO and merge, so H2 reaches the write
+  // side as many core cycles after H1 as there are clk_core edges between their two transfers at
+  // the port, which the bench places to the clk_ro edge. The design's crossing latency itself is
+  // not known to the bench and cancels out. Once IDLE_CYCLES whole cycles have passed after H1's
+  // write, the drain leaves its start in the next cycle and moves to H1's bin, which it reads in
+  // the cycle after, and in the cycle after that the flush is due. H2 is on time up to the move,
+  // late in the cycle that reads H1, since the buffer still counts as filled, the start of a new
+  // window in the cycle after, where it holds off the flush as a waiting hit, and a cluster of its
+  // own from then on.
+  localparam int STRAGGLER_JOINED = 0;
+  localparam int STRAGGLER_LATE = 1;
+  localparam int STRAGGLER_APART = 2;
+  localparam int STRAGGLER_COLUMN = 70;
+  localparam int STRAGGLER_ROW = 30;
+  localparam int STRAGGLER_FIRST = IDLE_CYCLES - 2;  // core cycles from H1's write to H2's
+  localparam int STRAGGLER_LAST = IDLE_CYCLES + 5;
+
+  function automatic int straggler_outcome(int cycles);
+    if (cycles <= IDLE_CYCLES + 1) return STRAGGLER_JOINED;
+    if (cycles == IDLE_CYCLES + 2) return STRAGGLER_LATE;
+    if (cycles == IDLE_CYCLES + 3) return STRAGGLER_JOINED;
+    return STRAGGLER_APART;
+  endfunction
+
+  function automatic string straggler_text(int outcome);
+    case (outcome)
+      STRAGGLER_JOINED: return "joined";
+      STRAGGLER_LATE: return "joined late";
+      default: return "apart";
+    endcase
+  endfunction
+
+  // clk_core edges in (from, to] while the core clock runs free from its last edge
+  function automatic int core_edges_ahead(realtime last_core, realtime from, realtime to);
+    return int'($floor((to - last_core) / core_period()) - $floor((from - last_core) / core_period()));
+  endfunction
+
+  int straggler_seen [3];
+
+  task automatic straggler_trial(int cycles, int trial);
+    string label;
+    int port;
+    int first;
+    int second;
+    int first_edge;
+    int gap;
+    int taken;
+    int outcome;
+    longint bin;
+    realtime ro_period;
+    realtime edge_time;
+    realtime last_core;
+    logic [39:0] first_word;
+    logic [39:0] second_word;
+    label = $sformatf("straggler %0d core cycles after the first hit", cycles);
+    port = STRAGGLER_COLUMN / 32;
+    ro_period = 2.0 * ro_half;
+
+    // the two transfer edges, from the clk_ro edge just passed and the clk_core edges to come
+    @(posedge clk_ro);
+    #(0.1);
+    edge_time = ro_edge_time[ro_edge_time.size() - 1];
+    last_core = core_edge_time[core_edge_time.size() - 1];
+    first_edge = -1;
+    gap = -1;
+    for (int j = 3; j < 19 && first_edge < 0; j++)
+      for (int d = 1; d < 2 * cycles && first_edge < 0; d++)
+        if (core_edges_ahead(last_core, edge_time + real'(j) * ro_period, edge_time + real'(j + d) * ro_period) == cycles) begin
+          first_edge = ro_edges + j;
+          gap = d;
+        end
+    if (first_edge < 0) begin
+      fail($sformatf("%s: no pair of clk_ro edges lies that far apart", label));
+      return;
+    end
+
+    bin = 1000 + 40 * trial;
+    first = new_hit(STRAGGLER_COLUMN, STRAGGLER_ROW, 400, 16 * bin);
+    hold_until[port] = first_edge - 1;
+    taken = accepted_total;
+    wait (accepted_total == taken + 1);
+    second = new_hit(STRAGGLER_COLUMN + 1, STRAGGLER_ROW, 500, 16 * bin - 1);
+    hold_until[port] = first_edge + gap - 1;
+    wait (accepted_total == taken + 2);
+    hold_until[port] = 0;
+    wait_quiet(label);
+
+    // the transfers as they happened
+    if (accepted_ids[accepted_ids.size() - 2] != first || accepted_ids[accepted_ids.size() - 1] != second)
+      fail($sformatf("%s: the port took other hits than the pair", label));
+    taken = edges_between(core_edge_time, accepted_time[accepted_time.size() - 2], accepted_time[accepted_time.size() - 1]);
+    if (taken != cycles) fail($sformatf("%s: the transfers lie %0d clk_core edges apart", label, taken));
+    outcome = straggler_outcome(taken);
+    straggler_seen[outcome]++;
+
+    // the beats that the outcome gives, through the model
+    first_word = hit_word_of[first];
+    second_word = hit_word_of[second];
+    case (outcome)
+      STRAGGLER_JOINED: begin
+        model.hit_beat(second_word, 1'b0, hit_coarse(second_word));
+        model.hit_beat(first_word, 1'b0, hit_coarse(first_word));
+      end
+      STRAGGLER_LATE: begin
+        model.hit_beat(first_word, 1'b0, hit_coarse(first_word));
+        model.hit_beat(second_word, 1'b1, hit_coarse(first_word));
+      end
+      default: begin
+        model.hit_beat(first_word, 1'b0, hit_coarse(first_word));
+        model.flush_beat();
+        model.flushes++;
+        model.hit_beat(second_word, 1'b0, hit_coarse(second_word));
+      end
+    endcase
+    model.flush_beat();
+    model.flushes++;
+    $display("%s: transfers %0.1f ns apart, %s", label, accepted_time[accepted_time.size() - 1] - accepted_time[accepted_time.size() - 2],
+             straggler_text(outcome));
+    begin
+      logic [63:0] none [$];
+      compare_records_now(label, 0, none);
+    end
+  endtask
+
+  task automatic test_straggler();
+    start_run(ring_period(), 1_000_000.0);
+    load_pixel(STRAGGLER_COLUMN, STRAGGLER_ROW, typical_coef());
+    load_pixel(STRAGGLER_COLUMN + 1, STRAGGLER_ROW, typical_coef());
+    configure(0, 65535, 4);
+    set_ctrl(CTRL_CORE_CLK_EN);
+    #(real'(IDLE_FLUSH_CYCLES) * core_period());
+    straggler_seen = '{0, 0, 0};
+    /* verilator unroll_disable */
+    for (int cycles = STRAGGLER_FIRST; cycles <= STRAGGLER_LAST; cycles++)
+      straggler_trial(cycles, cycles - STRAGGLER_FIRST);
+    $display("straggler: %0d joined, %0d joined late, %0d apart", straggler_seen[STRAGGLER_JOINED],
+             straggler_seen[STRAGGLER_LATE], straggler_seen[STRAGGLER_APART]);
+    check_counters("straggler");
+  endtask
+
   // ENERGY AND ENTRY POINT
   longint slot_time = 64'd10000;
 
@@ -3641,7 +4037,7 @@
   // cycle in the order written, and its beats reach the cluster table in consecutive core cycles
   // unless the table itself waits. The bursts' bins are JOIN_BIN_STEP apart, so all entries of a
   // burst close on one beat, once the drain has passed their window, and the classifier takes them
-  // lowest first. Every burst fills all 16 entries, so its hits that need an entry take them in
+  // lowest first. Every burst fills the whole table, so its hits that need an entry take them in
   // index order from 0, and k single hits ahead of a cluster put the cluster at entry k. All hits
   // of a phase go through one hit port, which keeps their order whatever their columns.
   localparam int JOIN_WINDOW = 2;        // CLUSTER_WINDOW of the join test, in ToA counts
@@ -3684,14 +4080,16 @@
     return id;
   endfunction
 
-  // Single hits stand on a grid of 24 pixels four apart, clear of every cluster of the test.
-  localparam int JOIN_SINGLE_PLACES = 24;
+  // Single hits stand on a grid of pixels four apart, clear of every cluster of the test, in rows
+  // of eight. An eviction burst takes one single more than the table holds, so the grid has at
+  // least one place more than that.
+  localparam int JOIN_SINGLE_PLACES = 8 * ((CLUSTER_ENTRIES + 8) / 8);
   function automatic int join_single_column(int n);
     return 66 + 4 * (n % 8);
   endfunction
 
   function automatic int join_single_row(int n);
-    return 40 + 4 * ((n / 8) % 3);
+    return 40 + 4 * ((n / 8) % (JOIN_SINGLE_PLACES / 8));
   endfunction
 
   function automatic int join_single(int offset = JOIN_FILLER_OFFSET);
@@ -3723,7 +4121,7 @@
   endfunction
 
   // The stimulus' own check: each burst run alone through a model of the table opens its watched
-  // hit at the expected entry, evicts as often as planned and ends with all 16 entries open.
+  // hit at the expected entry, evicts as often as planned and ends with every entry open.
   function automatic void join_check_bursts(string label, int last_id);
     evc_model scratch;
     scratch = new(CLUSTER_ENTRIES);
@@ -3775,8 +4173,8 @@
     return i < JOIN_LENGTH - 1 ? JOIN_ROW : JOIN_ROW + 1;
   endfunction
 
-  // k single hits, the cluster with G inside it, singles up to 16 entries. At k = 15 the table has
-  // no room for G, and the cluster's hits all follow each other.
+  // k single hits, the cluster with G inside it, singles up to a full table. At the last entry the
+  // table has no room for G, and the cluster's hits all follow each other.
   function automatic void join_entry_burst(int k);
     join_begin_burst();
     join_singles_n(k);
@@ -3793,7 +4191,7 @@
   // PRIORITY
   // A hit that two or more open entries match joins the lowest, also when a higher one matches only
   // through the hit held in the update stage or when the lower one does. Each case stands at k and
-  // the entries after it, and the burst is filled up to 16 entries with singles.
+  // the entries after it, and the burst is filled up to a full table with singles.
   localparam int PRIORITY_CASES = 5;
 
   function automatic int priority_entries(int which);
@@ -3857,7 +4255,7 @@
   // EVICTION WHILE HITS JOIN
   // The table is full when a hit needs an entry, so the scan runs between hits that join.
   // Eviction burst k: singles and the cluster J (entry k) fill the table, the single at entry
-  // e = (k + 5) mod 16 being the oldest. N1 evicts it and opens its entry, J4 and J5 join J right
+  // e = (k + 5) mod CLUSTER_ENTRIES being the oldest. N1 evicts it and opens its entry, J4 and J5 join J right
   // after the scan, N2 evicts J, now the oldest, J6 then matches nothing and evicts the lowest of
   // the singles of equal oldest tmin, and J7 joins the entry that J6 opened in the cycle before.
   function automatic void eviction_burst(int k);
@@ -3993,10 +4391,10 @@
         int low [5];
         /* verilator unroll_disable */
         for (int k = 0; k < CLUSTER_ENTRIES; k++) eviction_burst(k);
-        places = '{0, 5, 10, 15};
+        places = '{0, 5, 10, CLUSTER_ENTRIES - 1};
         /* verilator unroll_disable */
         foreach (places[i]) eviction_by_join_burst(places[i]);
-        high = '{1, 4, 8, 12, 15};
+        high = '{1, 4, 8, 12, CLUSTER_ENTRIES - 1};
         low = '{0, 2, 3, 11, 7};
         /* verilator unroll_disable */
         foreach (high[i]) eviction_priority_burst(high[i], low[i]);
@@ -4066,6 +4464,7 @@
   task automatic prepare_next_test();
     wait_taken();
     feeding = 1'b0;
+    pacing = 1'b0;
     stutter = 1'b0;
     judging = 1'b0;
     cut_allowed = 1'b0;
@@ -4121,6 +4520,7 @@
         "join": test_join();
         "workload": test_workload();
         "unequal": test_unequal();
+        "realtime": test_realtime();
         "ro_stop": test_clock_stops(1);
         "tx_stop": test_clock_stops(2);
         "core_stop": test_clock_stops(0);
@@ -4129,6 +4529,7 @@
         "port_reset": test_port_reset();
         "ring": test_ring();
         "reorder": test_reorder();
+        "straggler": test_straggler();
         "energy": test_energy();
         "order": test_order();
         default: fail({"no test named ", test_name});
