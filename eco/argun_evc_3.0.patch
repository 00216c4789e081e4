diff -ruN a/rtl/argun_evc.sv b/rtl/argun_evc.sv
--- a/rtl/argun_evc.sv
+++ b/rtl/argun_evc.sv
@@ -273,7 +273,8 @@
     .calib_late(calib_late),
     .calib_drain(calib_drain),
     .calib_hit(calib_hit),
-    .calib_coef(calib_coef)
+    .calib_coef(calib_coef),
+    .scan_en(scan_en)
   );
 
   // ENERGY
diff -ruN a/rtl/evc_calib.sv b/rtl/evc_calib.sv
--- a/rtl/evc_calib.sv
+++ b/rtl/evc_calib.sv
@@ -25,7 +25,8 @@
   output logic                    calib_late,
   output logic [COARSE_WIDTH-1:0] calib_drain,
   output logic [HIT_WIDTH-1:0]    calib_hit,
-  output logic [63:0]             calib_coef
+  output logic [63:0]             calib_coef,
+  input  logic                    scan_en
 );
 
   localparam int BANKS = 8;
@@ -220,20 +221,32 @@
   end
 
   // BANK OUTPUT REGISTERS
-  // Only the load enable stands between a macro output and its register, because the read
-  // access leaves little more than the wire to the register.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      for (int bank = 0; bank < BANKS; bank++) begin
-        bank_data[bank] <= '0;
-      end
-    end else begin
-      for (int bank = 0; bank < BANKS; bank++) begin
-        if (advance && read_fetch && read_bank == 3'(bank)) begin
-          bank_data[bank] <= sram_data[bank];
-        end
+  // Each bank's register takes a clock gate in place of a load enable, so that nothing but the
+  // wire stands between a macro output and its register. The read access fills all but a few
+  // tenths of a nanosecond of the 8 ns cycle.
+  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
+    logic        bank_load;
+    logic        bank_clk;
+    logic [63:0] stored;
+
+    assign bank_load = advance && read_fetch && read_bank == 3'(bank);
+
+    evc_clock_gate u_load_gate (
+      .clk(clk),
+      .enable(bank_load),
+      .test_enable(scan_en),
+      .gated_clk(bank_clk)
+    );
+
+    always_ff @(posedge bank_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        stored <= '0;
+      end else begin
+        stored <= sram_data[bank];
       end
     end
+
+    assign bank_data[bank] = stored;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ruN a/rtl/evc_cluster.sv b/rtl/evc_cluster.sv
--- a/rtl/evc_cluster.sv
+++ b/rtl/evc_cluster.sv
@@ -184,6 +184,9 @@
   logic                        update_open;    // new cluster, not a join
   entry_set_t                  update_select;
   entry_set_t                  fold_select;    // the joined entry, none for a new cluster
+  entry_set_t                  fold_select_e;  // copies of fold_select for the sums
+  entry_set_t                  fold_select_x;
+  entry_set_t                  fold_select_y;
   hit_t                        update_hit;
   entry_set_t                  near;           // two more hits may stop the entry
   entry_set_t                  stopped;        // the entry has reached a bound
@@ -403,18 +406,27 @@
   end
 
   // UPDATE STAGE
+  // The joined entry's select drives every field of all 16 entries in the read mux, and the sums
+  // take copies of it of their own, so that each copy drives a quarter of that load. The read,
+  // add and write back of a join must fit in one 8 ns cycle.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_valid <= 1'b0;
       update_open <= 1'b0;
       update_select <= '0;
       fold_select <= '0;
+      fold_select_e <= '0;
+      fold_select_x <= '0;
+      fold_select_y <= '0;
       update_hit <= '0;
     end else begin
       update_valid <= consume & is_hit;
       update_open <= need_entry;
       update_select <= write_select;
       fold_select <= scan_active ? '0 : join_winner;
+      fold_select_e <= scan_active ? '0 : join_winner;
+      fold_select_x <= scan_active ? '0 : join_winner;
+      fold_select_y <= scan_active ? '0 : join_winner;
       update_hit <= beat_hit;
     end
   end
@@ -459,12 +471,18 @@
         read_row_max |= row_max[i];
         read_toa_min |= toa_min[i];
         read_toa_max |= toa_max[i];
+        read_earliest_row |= earliest_row[i];
+        read_earliest_column |= earliest_column[i];
+      end
+      if (fold_select_e[i]) begin
         read_sum_e |= sum_e[i];
+        read_count |= hit_count[i];
+      end
+      if (fold_select_x[i]) begin
         read_sum_ex |= sum_ex[i];
+      end
+      if (fold_select_y[i]) begin
         read_sum_ey |= sum_ey[i];
-        read_count |= hit_count[i];
-        read_earliest_row |= earliest_row[i];
-        read_earliest_column |= earliest_column[i];
       end
     end
   end
diff -ruN a/rtl/evc_pkg.sv b/rtl/evc_pkg.sv
--- a/rtl/evc_pkg.sv
+++ b/rtl/evc_pkg.sv
@@ -12,7 +12,7 @@
   localparam int COARSE_WIDTH = TOA_WIDTH - BIN_SHIFT;
   localparam int BINS = 64;
   localparam int REORDER_WINDOW = 8;
-  localparam int IDLE_CYCLES = 64;
+  localparam int IDLE_CYCLES = 80;        // 640 ns at 125 MHz
   localparam int PAGES = 128;
   localparam int SLOTS = 8;
 
diff -ruN a/rtl/evc_reorder.sv b/rtl/evc_reorder.sv
--- a/rtl/evc_reorder.sv
+++ b/rtl/evc_reorder.sv
@@ -444,7 +444,10 @@
 
   // BEAT PIPELINE
   // Stage one waits for the read access, stage two holds the SRAM data. The
-  // read data register takes B_DOUT with no logic in front of it.
+  // read data register takes B_DOUT with no logic in front of it. Each SRAM's
+  // half of it has a clock gate of its own, open in the cycle after each
+  // launch, so that the SRAM can be clocked from its gate's input, ahead of
+  // the register.
   logic                 launched_valid;
   logic [1:0]           launched_kind;
   coarse_t              launched_drain;
@@ -464,7 +467,6 @@
       fetched_valid <= 1'b0;
       fetched_kind <= KIND_HIT;
       fetched_drain <= '0;
-      fetched_word <= '0;
     end else begin
       launched_valid <= launch_valid;
       launched_kind <= launch_kind;
@@ -472,10 +474,46 @@
       fetched_valid <= launched_valid;
       fetched_kind <= launched_kind;
       fetched_drain <= launched_drain;
-      fetched_word <= read_word[HIT_WIDTH:0];
     end
   end
 
+  logic                          fetch_low_clk;
+  logic                          fetch_high_clk;
+  logic [HALF_WIDTH-1:0]         fetched_low;
+  logic [HIT_WIDTH:HALF_WIDTH]   fetched_high;
+
+  evc_clock_gate u_fetch_low_gate (
+    .clk(clk),
+    .enable(launched_valid),
+    .test_enable(scan_en),
+    .gated_clk(fetch_low_clk)
+  );
+
+  evc_clock_gate u_fetch_high_gate (
+    .clk(clk),
+    .enable(launched_valid),
+    .test_enable(scan_en),
+    .gated_clk(fetch_high_clk)
+  );
+
+  always_ff @(posedge fetch_low_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetched_low <= '0;
+    end else begin
+      fetched_low <= read_word[HALF_WIDTH-1:0];
+    end
+  end
+
+  always_ff @(posedge fetch_high_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fetched_high <= '0;
+    end else begin
+      fetched_high <= read_word[HIT_WIDTH:HALF_WIDTH];
+    end
+  end
+
+  assign fetched_word = {fetched_high, fetched_low};
+
   // OUTPUT QUEUE
   // Four entries cover the three beats in flight, so the drain launches against
   // registered credit and still runs at one beat a cycle.
diff -ruN a/tb/argun_evc_tb.sv b/tb/argun_evc_tb.sv
--- a/tb/argun_evc_tb.sv
+++ b/tb/argun_evc_tb.sv
@@ -49,20 +49,45 @@
   logic clk_ro = 1'b0;
   logic clk_tx = 1'b0;
   logic clk_cfg = 1'b0;
-  realtime core_half = 5.0;
+  // Release 3.0 runs the core at 125 MHz. +period_ns sets another core period.
+  localparam real CORE_PERIOD_NS = 8.0;
+  realtime core_half = CORE_PERIOD_NS / 2.0;
   realtime ro_half = 6.25;
   realtime tx_half = 4.0;
-  realtime cfg_half = 10.0;
+  realtime cfg_half = 2.0 * CORE_PERIOD_NS / 2.0;
   bit core_running = 1'b1;
   int core_steps = -1;  // clk_core toggles left, -1 while it runs free
   bit ro_running = 1'b1;
   bit tx_running = 1'b1;
   int ro_edges = 0;
 
-  initial begin : core_clock
+  // The core period is read here and again by start_run, which may run first at time 0.
+  function automatic void set_core_period();
     real period_ns;
-    period_ns = 10.0;
-    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns / 2.0;
+    period_ns = CORE_PERIOD_NS;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    core_half = period_ns / 2.0;
+  endfunction
+
+  function automatic real core_period();
+    return 2.0 * core_half;
+  endfunction
+
+  // The reorder buffer's idle time (IDLE_CYCLES core cycles), and a wait that covers it with the
+  // pipeline before and after it: 2,000 ns at the 10 ns period the bench was first written for.
+  localparam int IDLE_CYCLES = 64;
+  localparam int IDLE_FLUSH_CYCLES = 200;
+
+  // The ring runs at a whole number of core periods in every run but the ring test, so that
+  // ring strobes fall at one phase of clk_core and the hit rate window holds whole core cycles.
+  localparam int RING_CORE_PERIODS = 2;
+
+  function automatic real ring_period();
+    return real'(RING_CORE_PERIODS) * core_period();
+  endfunction
+
+  initial begin : core_clock
+    set_core_period();
     forever begin
       #(core_half);
       if (!core_running) wait (core_running);
@@ -350,6 +375,8 @@
   bit measure_events = 1'b0;
   int measure_words = 0;
   int measure_cycles = 0;
+  realtime measure_open_edge = 0.0;  // last clk_tx edge before the window
+  realtime measure_last_edge = 0.0;  // last clk_tx edge counted in it
   bit evt_waiting = 1'b0;
   bit judging = 1'b0;
   logic [32:0] evt_waiting_word = 33'd0;
@@ -358,7 +385,12 @@
   realtime ready_low_time = 0.0;  // last clk_tx edge with evt_ready low
 
   always @(posedge clk_tx) begin
-    if (measure_events) measure_cycles++;
+    if (measure_events) begin
+      measure_cycles++;
+      measure_last_edge = $realtime;
+    end else begin
+      measure_open_edge = $realtime;
+    end
     if (evt_ready !== 1'b1) ready_low_time = $realtime;
 
     // a word offered and not taken stays until it is taken
@@ -426,6 +458,18 @@
     return edges[low + count - 1];
   endfunction
 
+  function automatic real magnitude(real value);
+    return value < 0.0 ? -value : value;
+  endfunction
+
+  // edges in (from, to]
+  function automatic int edges_between(const ref realtime edges [$], input realtime from, input realtime to);
+    int count;
+    count = 0;
+    for (int i = edges.size() - 1; i >= 0 && edges[i] > from; i--) if (edges[i] <= to) count++;
+    return count;
+  endfunction
+
   function automatic realtime ro_edge(realtime moment, int count);
     return nth_edge(ro_edge_time, moment, count);
   endfunction
@@ -826,7 +870,10 @@
       watchdog = watchdog * forced_cfg / cfg_period;
       cfg_period = forced_cfg;
     end
-    watchdog_ns = watchdog;
+    // the watchdogs are set for the 8 ns core, and a slower core takes them longer
+    set_core_period();
+    if (core_period() > CORE_PERIOD_NS) watchdog = watchdog * core_period() / CORE_PERIOD_NS;
+    watchdog_ns = $realtime + watchdog;
     cfg_half = cfg_period / 2.0;
     check_model_arithmetic();
 
@@ -887,8 +934,9 @@
   endtask
 
   // HIT RATE AND EVENT RATE
-  // HITS_IN is read twice through the ring. clk_cfg runs at a whole number of core periods, so
-  // both reads are taken at the same phase of clk_core and the window is exact.
+  // HITS_IN is read twice through the ring. clk_cfg runs at a whole number of core periods
+  // (ring_period), so both reads are taken at the same phase of clk_core and the window is exact.
+  // Under +cfg_ns (the power replay) that need not hold, and the figure is then only near.
   task automatic measure_hit_rate();
     logic [31:0] first_count;
     logic [31:0] second_count;
@@ -896,12 +944,14 @@
     int second_ports;
     real cycles;
     real rate;
+    realtime span;
+    int counted;
     int gap;
     first_ports = accepted_total;
     queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
     queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
-    // a window of at least 36 us at any ring period
-    gap = int'(21.0 * 20.0 / (2.0 * cfg_half));
+    // a window of at least 36 us at any ring period: gap + 2 frames of 81 ring cycles
+    gap = int'($ceil(36000.0 / (81.0 * 2.0 * cfg_half))) - 2;
     if (gap < 1) gap = 1;
     repeat (gap) queue_frame(OP_NOP, 13'd0, 64'd0);
     queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
@@ -911,22 +961,41 @@
     second_ports = accepted_total;
     first_count = ring_result[2][31:0];
     second_count = ring_result[gap + 4][31:0];
-    cycles = (ring_result_time[gap + 2] - ring_result_time[0]) / (2.0 * core_half);
-    rate = real'(second_count - first_count) / cycles * 100.0;
-    $display("hit rate: %0d hits taken in %0.1f core cycles, about %0d accepted at the ports", second_count - first_count,
-             cycles, second_ports - first_ports);
+    // Mhit/s = hits / cycles * 1000 / period_ns, with the bench's own core period. The cycles are
+    // the rising clk_core edges counted between the two strobes, which the window's length in
+    // core periods must equal: clk_core ran throughout and the window holds whole cycles.
+    span = ring_result_time[gap + 2] - ring_result_time[0];
+    counted = edges_between(core_edge_time, ring_result_time[0], ring_result_time[gap + 2]);
+    cycles = real'(counted);
+    rate = real'(second_count - first_count) / cycles * 1000.0 / core_period();
+    $display("hit rate: %0d hits taken in %0d core cycles of %0.3f ns (window %0.1f ns, %0.3f periods), about %0d accepted at the ports",
+             second_count - first_count, counted, core_period(), span, span / core_period(), second_ports - first_ports);
+    if (magnitude(span / core_period() - cycles) > 0.001) begin
+      if (2.0 * cfg_half == ring_period())
+        fail($sformatf("hit rate: the window of %0.3f ns is not the %0d core cycles counted in it", span, counted));
+      else
+        $display("hit rate: note: the ring period %0.1f ns is no whole number of core periods, so the window is not exact",
+                 2.0 * cfg_half);
+    end
     $display("FIGURE hit_rate_mhits %0.2f", rate);
   endtask
 
+  // Records a microsecond over the clk_tx edges counted: the window runs from the last clk_tx edge
+  // before it opens to the last edge counted in it, so it holds exactly the counted cycles, and its
+  // length comes from the clock itself.
   task automatic measure_event_rate(int cycles);
     real rate;
+    realtime span;
     measure_words = 0;
     measure_cycles = 0;
     measure_events = 1'b1;
     wait (measure_cycles >= cycles);
     measure_events = 1'b0;
-    rate = real'(measure_words) / 2.0 / (real'(measure_cycles) * 2.0 * tx_half) * 1000.0;
-    $display("event rate: %0d words in %0d serializer cycles", measure_words, measure_cycles);
+    span = measure_last_edge - measure_open_edge;
+    rate = real'(measure_words) / 2.0 / span * 1000.0;
+    $display("event rate: %0d words in %0d serializer cycles, %0.1f ns", measure_words, measure_cycles, span);
+    if (magnitude(span - real'(measure_cycles) * 2.0 * tx_half) > 0.01)
+      fail($sformatf("event rate: %0d clk_tx cycles took %0.1f ns, clk_tx did not run throughout", measure_cycles, span));
     $display("FIGURE event_rate_mevents %0.2f", rate);
   endtask
 
@@ -1267,7 +1336,7 @@
     int phase_two;
     logic [63:0] none [$];
     weight = '{1, 1, 1, 1};
-    start_run(20.0, 2_000_000.0);
+    start_run(ring_period(), 2_000_000.0);
     /* verilator unroll_disable */
     for (int k = 0; k < 4; k++)
       for (int i = 0; i < 3; i++) begin
@@ -1298,7 +1367,7 @@
     int weight [4];
     logic [63:0] none [$];
     weight = '{4, 2, 2, 2};
-    start_run(20.0, 2_000_000.0);
+    start_run(ring_period(), 2_000_000.0);
     /* verilator unroll_disable */
     for (int k = 0; k < 4; k++)
       for (int i = 0; i < 3; i++) add_site(32 * k + 4 + 10 * i, k == 0 ? 30 : 10);
@@ -1325,10 +1394,17 @@
     int restart_mask [$];
     int stops;
     int inside_record;
+    int short_stop_cycles;
     label = which == 0 ? "core_stop" : which == 1 ? "ro_stop" : "tx_stop";
+    // A short clk_ro stop of up to 30 of its cycles stays well inside the idle time: 120 ns are
+    // kept for the hit FIFOs' crossing and the merge.
+    short_stop_cycles = int'((real'(IDLE_CYCLES) * core_period() - 120.0) / (2.0 * ro_half));
+    if (short_stop_cycles > 30) short_stop_cycles = 30;
+    if (which == 1 && short_stop_cycles < 10)
+      fail($sformatf("ro_stop: at a %0.1f ns core period the idle time leaves no room for short stops", core_period()));
     stops = 0;
     inside_record = 0;
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     add_small_sites();
     configure(0, 65535, 4);
     set_ctrl(CTRL_CORE_CLK_EN);
@@ -1342,7 +1418,7 @@
         int mask;
         realtime duration;
         long_stop = (n % 10 == 9);
-        duration = long_stop ? real'(pick_timing(5000, 8000)) : real'(pick_timing(2, 30)) * 2.0 * ro_half;
+        duration = long_stop ? real'(pick_timing(5000, 8000)) : real'(pick_timing(2, short_stop_cycles)) * 2.0 * ro_half;
         mask = 0;
         for (int k = 0; k < 4; k++) begin
           force_until[k] = 1 << 30;
@@ -1462,7 +1538,7 @@
     int mask;
     int spare;
     logic [63:0] spare_coef;
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     add_small_sites();
     configure(100, 20000, 4);
     set_ctrl(CTRL_CORE_CLK_EN);
@@ -1809,7 +1885,7 @@
     realtime high_time;
     realtime access_time;
     weight = '{1, 1, 1, 1};
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     add_small_sites();
     configure(100, 20000, 6);
     set_ctrl(CTRL_CORE_CLK_EN);
@@ -2508,7 +2584,7 @@
   endtask
 
   task automatic test_port_reset();
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     add_small_sites();
     configure(100, 20000, 4);
     set_ctrl(CTRL_CORE_CLK_EN);
@@ -2842,7 +2918,7 @@
     int evictions_before;
     realtime longest_stall;
     int n;
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     /* verilator unroll_disable */
     for (int i = 0; i < 64; i++) load_pixel(grid_column(i), grid_row(i), typical_coef());
     load_pixel(1, 40, typical_coef());
@@ -2872,7 +2948,7 @@
     bin_list = '{0, 3, 7, 1, 2, 10, 11, 18};
     foreach (bin_list[i]) void'(grid_hit(i, 200 + 10 * i, (base + bin_list[i]) * 16 + 2));
     wait_taken();
-    #(300.0);
+    #(30.0 * core_period());
     bin_list = '{11, 12, 13};
     foreach (bin_list[i]) void'(grid_hit(20 + i, 300, (base + bin_list[i]) * 16 + 6));
     end_ordered();
@@ -2884,7 +2960,7 @@
     /* verilator unroll_disable */
     for (int b = 0; b <= 20; b++) void'(grid_hit(b, 250, (base + b) * 16 + 3));
     wait_taken();
-    #(300.0);
+    #(30.0 * core_period());
     void'(grid_hit(30, 400, (base + 5) * 16 + 7));
     void'(grid_hit(31, 400, (base + 12) * 16 + 7));
     void'(grid_hit(32, 400, (base + 13) * 16 + 7));
@@ -3003,8 +3079,8 @@
       fill_first = accepted_ids.size();
       for (int i = 0; i < 1124; i++)
         void'(new_hit(20, 60, 1, (base + i % spread) * 16 + (i / spread) * 16 / per_bin));
-      // the cluster closes only after the drain has read the whole buffer, about 11 us on
-      wait_quiet("write stall", 15000.0);
+      // the cluster closes only after the drain has read the whole buffer, about 1,124 core cycles on
+      wait_quiet("write stall", 1500.0 * core_period());
       longest_stall = 0.0;
       for (int i = fill_first + 1; i < accepted_time.size(); i++)
         if (accepted_time[i] - accepted_time[i - 1] > longest_stall) longest_stall = accepted_time[i] - accepted_time[i - 1];
@@ -3072,7 +3148,7 @@
     int tracks [5][2];
     identity = make_coef(0, 256, 0, 0);
     tracks = '{'{10, 70}, '{11, 71}, '{12, 72}, '{13, 73}, '{13, 70}};
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     /* verilator unroll_disable */
     for (int p = 0; p < 4; p++) begin
       load_pixel(4 + p % 2, 4 + p / 2, identity);
@@ -3188,7 +3264,7 @@
       wait_taken();
 
       // the idle flush comes before the gate closes again
-      #(2000.0);
+      #(real'(IDLE_FLUSH_CYCLES) * core_period());
       model_segment(0);
     end
     checkpoint("energy, sweeps at the port rate", 0);
@@ -3274,7 +3350,7 @@
     orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
     chains = '{'{40, 42, 41}, '{40, 41, 42}, '{41, 40, 42}, '{42, 41, 40}};
     columns = '{31, 32, 33};
-    start_run(20.0, 3_000_000.0);
+    start_run(ring_period(), 3_000_000.0);
     /* verilator unroll_disable */
     foreach (rows[i])
       for (int c = 31; c <= 33; c++) load_pixel(c, rows[i], identity);
@@ -3297,7 +3373,7 @@
       for (int j = 0; j < 3; j++) void'(new_hit(columns[orders[p][j]], rows[p % 4], 300, slot_time + j));
       slot_time += 64;
       end_ordered();
-      #(2000.0);
+      #(real'(IDLE_FLUSH_CYCLES) * core_period());
       model_segment(0);
     end
     foreach (chains[p]) begin
@@ -3305,7 +3381,7 @@
       for (int j = 0; j < 3; j++) void'(new_hit(chains[p][j], p % 2 == 0 ? 10 : 14, 300, slot_time + j));
       slot_time += 64;
       end_ordered();
-      #(2000.0);
+      #(real'(IDLE_FLUSH_CYCLES) * core_period());
       model_segment(0);
     end
     wait_quiet("order, every order");
@@ -3560,8 +3636,476 @@
       fail($sformatf("%s: %0d records of the pixel received, %0d expected", label, by_toa.size(), chunks));
   endtask
 
+  // BACK-TO-BACK JOINS
+  // Every burst of hits lies in one ToA bin, so the reorder buffer's drain reads it one entry a
+  // cycle in the order written, and its beats reach the cluster table in consecutive core cycles
+  // unless the table itself waits. The bursts' bins are JOIN_BIN_STEP apart, so all entries of a
+  // burst close on one beat, once the drain has passed their window, and the classifier takes them
+  // lowest first. Every burst fills all 16 entries, so its hits that need an entry take them in
+  // index order from 0, and k single hits ahead of a cluster put the cluster at entry k. All hits
+  // of a phase go through one hit port, which keeps their order whatever their columns.
+  localparam int JOIN_WINDOW = 2;        // CLUSTER_WINDOW of the join test, in ToA counts
+  localparam int JOIN_BIN_STEP = 3;      // bins from one burst to the next
+  localparam int JOIN_PORT = 1;
+  localparam int JOIN_FILLER_OFFSET = 8; // a single hit's ToA in its bin, unless given
+  localparam int JOIN_LENGTH = 7;        // hits of the joining cluster of the entry sweep
+  localparam int JOIN_ROW = 14;
+
+  int join_bin = 600;                    // bin of the current burst
+  int join_singles = 0;                  // single hits of the current burst
+  int burst_start [$];                   // first hit of each burst
+  int burst_watch [$];                   // a hit that must open an entry, or -1
+  int burst_entry [$];                   // the entry that it must open
+  int burst_evictions [$];               // evictions of the burst run alone
+  bit stutter = 1'b0;                    // clk_core stops between its edges
+
+  // While stutter is set, clk_core gives one to three whole cycles at a time and stays low for 0.5
+  // to 6 periods more between them, so stops fall between back-to-back beats of the table.
+  initial begin : stutter_clock
+    forever begin
+      wait (stutter);
+      @(negedge clk_core);
+      while (stutter) begin
+        core_steps = 2 * pick_timing(1, 3);
+        wait (core_steps == 0);
+        #(real'(pick_timing(1, 12)) * core_half + 0.37);
+      end
+      core_steps = -1;
+    end
+  end
+
+  // a hit of the burst, offset counts into its bin, on the join port
+  function automatic int join_hit(int column, int row, int offset);
+    int id;
+    id = hit_word_of.size();
+    hit_word_of.push_back(hit_word(column, row, pick(100, 900), 16 * join_bin + offset));
+    hit_time_of.push_back(longint'(16 * join_bin + offset));
+    port_queue[JOIN_PORT].push_back(id);
+    return id;
+  endfunction
+
+  // Single hits stand on a grid of 24 pixels four apart, clear of every cluster of the test.
+  localparam int JOIN_SINGLE_PLACES = 24;
+  function automatic int join_single_column(int n);
+    return 66 + 4 * (n % 8);
+  endfunction
+
+  function automatic int join_single_row(int n);
+    return 40 + 4 * ((n / 8) % 3);
+  endfunction
+
+  function automatic int join_single(int offset = JOIN_FILLER_OFFSET);
+    join_singles++;
+    return join_hit(join_single_column(join_singles - 1), join_single_row(join_singles - 1), offset);
+  endfunction
+
+  function automatic void join_singles_n(int count);
+    /* verilator unroll_disable */
+    for (int i = 0; i < count; i++) void'(join_single(JOIN_FILLER_OFFSET + i % 6));
+  endfunction
+
+  function automatic void join_begin_burst(int evictions = 0);
+    join_singles = 0;
+    burst_start.push_back(hit_word_of.size());
+    burst_watch.push_back(-1);
+    burst_entry.push_back(-1);
+    burst_evictions.push_back(evictions);
+  endfunction
+
+  // the hit about to be made must open entry
+  function automatic void join_watch(int entry);
+    burst_watch[$] = hit_word_of.size();
+    burst_entry[$] = entry;
+  endfunction
+
+  function automatic void join_end_burst();
+    join_bin += JOIN_BIN_STEP;
+  endfunction
+
+  // The stimulus' own check: each burst run alone through a model of the table opens its watched
+  // hit at the expected entry, evicts as often as planned and ends with all 16 entries open.
+  function automatic void join_check_bursts(string label, int last_id);
+    evc_model scratch;
+    scratch = new(CLUSTER_ENTRIES);
+    scratch.calibration = model.calibration;
+    scratch.window = JOIN_WINDOW;
+    /* verilator unroll_disable */
+    foreach (burst_start[b]) begin
+      int stop;
+      int evictions;
+      stop = b + 1 < burst_start.size() ? burst_start[b + 1] : last_id;
+      scratch.flush_beat();
+      evictions = scratch.evictions;
+      /* verilator unroll_disable */
+      for (int id = burst_start[b]; id < stop; id++) begin
+        logic [39:0] word;
+        word = hit_word_of[id];
+        scratch.hit_beat(word, 1'b0, hit_coarse(word));
+        if (id == burst_watch[b]) begin
+          int e;
+          e = burst_entry[b];
+          if (!scratch.valid[e] || scratch.tmin[e] != hit_toa(word) || scratch.cmin[e] != hit_column(word) ||
+              scratch.rmin[e] != hit_row(word) || scratch.count[e] != 1)
+            fail($sformatf("%s: burst %0d does not open its watched cluster at entry %0d", label, b, e));
+        end
+      end
+      if (scratch.open_entries() != CLUSTER_ENTRIES)
+        fail($sformatf("%s: burst %0d ends with %0d entries open, not all", label, b, scratch.open_entries()));
+      if (scratch.evictions - evictions != burst_evictions[b])
+        fail($sformatf("%s: burst %0d evicts %0d entries, %0d planned", label, b, scratch.evictions - evictions,
+                       burst_evictions[b]));
+    end
+    burst_start.delete();
+    burst_watch.delete();
+    burst_entry.delete();
+    burst_evictions.delete();
+  endfunction
+
+  // ENTRY SWEEP
+  // The cluster: a line along row 14 whose every hit but the last lies one column and two counts
+  // after the one before, so it matches in space and in time only through the hit held in the
+  // update stage. The last lies inside the stored box, two counts after the one before. A single
+  // hit G stands between the third and the fourth, and the second joins the entry that the first
+  // opened in the cycle before.
+  function automatic int join_path_column(int i);
+    return i < JOIN_LENGTH - 1 ? 20 + i : 21;
+  endfunction
+
+  function automatic int join_path_row(int i);
+    return i < JOIN_LENGTH - 1 ? JOIN_ROW : JOIN_ROW + 1;
+  endfunction
+
+  // k single hits, the cluster with G inside it, singles up to 16 entries. At k = 15 the table has
+  // no room for G, and the cluster's hits all follow each other.
+  function automatic void join_entry_burst(int k);
+    join_begin_burst();
+    join_singles_n(k);
+    join_watch(k);
+    /* verilator unroll_disable */
+    for (int i = 0; i < JOIN_LENGTH; i++) begin
+      if (i == 3 && k < CLUSTER_ENTRIES - 1) void'(join_single(0));
+      void'(join_hit(join_path_column(i), join_path_row(i), 1 + 2 * i));
+    end
+    join_singles_n(CLUSTER_ENTRIES - 2 - k);
+    join_end_burst();
+  endfunction
+
+  // PRIORITY
+  // A hit that two or more open entries match joins the lowest, also when a higher one matches only
+  // through the hit held in the update stage or when the lower one does. Each case stands at k and
+  // the entries after it, and the burst is filled up to 16 entries with singles.
+  localparam int PRIORITY_CASES = 5;
+
+  function automatic int priority_entries(int which);
+    int entries;
+    entries = 2;
+    if (which == 0) entries = 3;       // A, B, the single S
+    if (which == 3) entries = 4;
+    return entries;
+  endfunction
+
+  function automatic void priority_burst(int which, int k);
+    join_begin_burst();
+    join_singles_n(k);
+    join_watch(k);
+    case (which)
+      // both stored: X matches A (k) and B (k + 1), written two and more cycles before
+      0: begin
+        void'(join_hit(40, 20, 1));
+        void'(join_hit(42, 20, 2));
+        void'(join_single(3));
+        void'(join_hit(41, 20, 3));
+      end
+      // the lower entry matched only through the update stage: A2 joins A, and X, next, matches A
+      // through A2 alone and B through its stored box
+      1: begin
+        void'(join_hit(40, 20, 1));
+        void'(join_hit(43, 23, 1));
+        void'(join_hit(41, 21, 2));
+        void'(join_hit(42, 22, 3));
+      end
+      // the higher entry matched only through the update stage: B2 joins B, and X, next, matches B
+      // through B2 alone and A through its stored box
+      2: begin
+        void'(join_hit(41, 20, 1));
+        void'(join_hit(44, 20, 1));
+        void'(join_hit(43, 20, 2));
+        void'(join_hit(42, 20, 3));
+      end
+      // four entries around X, which joins the lowest
+      3: begin
+        void'(join_hit(40, 20, 1));
+        void'(join_hit(42, 22, 1));
+        void'(join_hit(40, 22, 2));
+        void'(join_hit(42, 20, 2));
+        void'(join_hit(41, 21, 3));
+      end
+      // a chain reached from two sides: M joins L, R2 joins R, and M2, matching both, joins L;
+      // the entries are never merged
+      default: begin
+        void'(join_hit(40, 25, 1));
+        void'(join_hit(42, 25, 1));
+        void'(join_hit(41, 25, 2));
+        void'(join_hit(43, 25, 3));
+        void'(join_hit(41, 26, 4));
+      end
+    endcase
+    join_singles_n(CLUSTER_ENTRIES - k - priority_entries(which));
+    join_end_burst();
+  endfunction
+
+  // EVICTION WHILE HITS JOIN
+  // The table is full when a hit needs an entry, so the scan runs between hits that join.
+  // Eviction burst k: singles and the cluster J (entry k) fill the table, the single at entry
+  // e = (k + 5) mod 16 being the oldest. N1 evicts it and opens its entry, J4 and J5 join J right
+  // after the scan, N2 evicts J, now the oldest, J6 then matches nothing and evicts the lowest of
+  // the singles of equal oldest tmin, and J7 joins the entry that J6 opened in the cycle before.
+  function automatic void eviction_burst(int k);
+    int e;
+    int placed;
+    e = (k + 5) % CLUSTER_ENTRIES;
+    join_begin_burst(3);
+    placed = 0;
+    /* verilator unroll_disable */
+    for (int entry = 0; entry < CLUSTER_ENTRIES; entry++) begin
+      if (entry == k) begin
+        join_watch(k);
+        void'(join_hit(20, JOIN_ROW, 2));
+        void'(join_hit(21, JOIN_ROW, 4));
+        void'(join_hit(22, JOIN_ROW, 6));
+      end else begin
+        void'(join_single(entry == e ? 0 : JOIN_FILLER_OFFSET + placed % 4));
+        placed++;
+      end
+    end
+    void'(join_single(10));                 // N1
+    void'(join_hit(23, JOIN_ROW, 8));       // J4
+    void'(join_hit(24, JOIN_ROW, 10));      // J5
+    void'(join_single(12));                 // N2
+    void'(join_hit(25, JOIN_ROW, 12));      // J6
+    void'(join_hit(25, JOIN_ROW + 1, 13));  // J7
+    join_end_burst();
+  endfunction
+
+  // The joining hit J3 makes J the oldest, and N, right after it, evicts J while J3 is still
+  // being written. J4 then evicts the oldest single and J5 joins J4's new entry.
+  function automatic void eviction_by_join_burst(int k);
+    join_begin_burst(2);
+    /* verilator unroll_disable */
+    for (int entry = 0; entry < CLUSTER_ENTRIES; entry++) begin
+      if (entry == k) begin
+        join_watch(k);
+        void'(join_hit(20, JOIN_ROW, 6));
+        void'(join_hit(21, JOIN_ROW, 7));
+      end else begin
+        void'(join_single(entry == (k + 9) % CLUSTER_ENTRIES ? 5 : 6 + entry % 4));
+      end
+    end
+    void'(join_hit(22, JOIN_ROW, 4));       // J3, J's tmin 4
+    void'(join_single(12));                 // N evicts J
+    void'(join_hit(23, JOIN_ROW, 8));       // J4
+    void'(join_hit(24, JOIN_ROW, 9));       // J5
+    join_end_burst();
+  endfunction
+
+  // N evicts the single at entry e below J (entry k) and opens e, and X, right after it, matches
+  // N's entry only through the update stage and J through its stored box, and joins e.
+  function automatic void eviction_priority_burst(int k, int e);
+    join_begin_burst(1);
+    /* verilator unroll_disable */
+    for (int entry = 0; entry < CLUSTER_ENTRIES; entry++) begin
+      if (entry == k) begin
+        void'(join_hit(20, JOIN_ROW, 2));
+        void'(join_hit(21, JOIN_ROW, 4));
+        void'(join_hit(22, JOIN_ROW, 6));
+      end else begin
+        void'(join_single(entry == e ? 0 : JOIN_FILLER_OFFSET + entry % 4));
+      end
+    end
+    join_watch(e);
+    void'(join_hit(24, JOIN_ROW + 2, 8));   // N
+    void'(join_hit(23, JOIN_ROW + 1, 8));   // X
+    join_end_burst();
+  endfunction
+
+  // PHASES
+  localparam int JOIN_ENTRY_SWEEP = 0;
+  localparam int JOIN_PRIORITY = 1;
+  localparam int JOIN_EVICTION = 2;
+
+  // A phase is one stream of bursts, read back to back and closed by the idle flush at its end,
+  // whose records are then compared with the model's.
+  localparam int JOIN_PHASES = 6;
+
+  function automatic string join_label(int phase);
+    case (phase)
+      0: return "join, every entry";
+      1: return "join, every entry, clk_core stops";
+      2: return "join, every entry, serializer stalls";
+      3: return "join, priority";
+      4: return "join, eviction";
+      default: return "join, eviction, clk_core stops and serializer stalls";
+    endcase
+  endfunction
+
+  task automatic join_phase(int phase);
+    logic [63:0] none [$];
+    string label;
+    int kind;
+    bit stops;
+    bit stalls;
+    int expected;
+    realtime start;
+    label = join_label(phase);
+    kind = phase < 3 ? JOIN_ENTRY_SWEEP : phase == 3 ? JOIN_PRIORITY : JOIN_EVICTION;
+    stops = phase == 1 || phase == 5;
+    stalls = phase == 2 || phase == 5;
+    // with serializer stalls, two bursts of singles fill the event FIFO and the classifier first,
+    // so that from the sweep's first burst on a hit that needs an entry waits for the serializer
+    if (stalls) begin
+      evt_load = 10;
+      /* verilator unroll_disable */
+      for (int n = 0; n < 2; n++) begin
+        join_begin_burst();
+        join_singles_n(CLUSTER_ENTRIES);
+        join_end_burst();
+      end
+    end
+    case (kind)
+      JOIN_ENTRY_SWEEP: begin
+        /* verilator unroll_disable */
+        for (int k = 0; k < CLUSTER_ENTRIES; k++) join_entry_burst(k);
+      end
+      JOIN_PRIORITY: begin
+        /* verilator unroll_disable */
+        for (int which = 0; which < PRIORITY_CASES; which++) begin
+          int places [3];
+          int room;
+          room = CLUSTER_ENTRIES - priority_entries(which);
+          places = '{0, 6, room};
+          /* verilator unroll_disable */
+          foreach (places[i]) priority_burst(which, places[i]);
+        end
+      end
+      default: begin
+        int places [4];
+        int high [5];
+        int low [5];
+        /* verilator unroll_disable */
+        for (int k = 0; k < CLUSTER_ENTRIES; k++) eviction_burst(k);
+        places = '{0, 5, 10, 15};
+        /* verilator unroll_disable */
+        foreach (places[i]) eviction_by_join_burst(places[i]);
+        high = '{1, 4, 8, 12, 15};
+        low = '{0, 2, 3, 11, 7};
+        /* verilator unroll_disable */
+        foreach (high[i]) eviction_priority_burst(high[i], low[i]);
+      end
+    endcase
+    join_check_bursts(label, hit_word_of.size());
+    stutter = stops;
+    wait_taken();
+
+    // The model takes the whole phase, with the idle flush at its end. Stops and stalls last until
+    // the records of all bursts but the last have come out.
+    model_segment(0);
+    expected = model.records.size();
+    start = $realtime;
+    while (received.size() + CLUSTER_ENTRIES < expected && $realtime - start < 300000.0) #(100.0);
+    stutter = 1'b0;
+    evt_load = 100;
+    wait_quiet(label);
+    compare_records_now(label, 0, none);
+  endtask
+
+  task automatic test_join();
+    logic [63:0] identity;
+    identity = make_coef(0, 256, 0, 0);
+    start_run(ring_period(), 3_000_000.0);
+    // every pixel of the test
+    /* verilator unroll_disable */
+    for (int n = 0; n < JOIN_SINGLE_PLACES; n++) load_pixel(join_single_column(n), join_single_row(n), identity);
+    /* verilator unroll_disable */
+    for (int c = 20; c <= 25; c++) load_pixel(c, JOIN_ROW, identity);
+    /* verilator unroll_disable */
+    for (int c = 21; c <= 25; c++) load_pixel(c, JOIN_ROW + 1, identity);
+    load_pixel(24, JOIN_ROW + 2, identity);
+    /* verilator unroll_disable */
+    for (int c = 40; c <= 44; c++) begin
+      load_pixel(c, 20, identity);
+      if (c <= 43) load_pixel(c, 25, identity);
+    end
+    load_pixel(40, 22, identity);
+    load_pixel(41, 21, identity);
+    load_pixel(42, 22, identity);
+    load_pixel(43, 23, identity);
+    load_pixel(41, 26, identity);
+    configure(0, 65535, JOIN_WINDOW);
+    set_ctrl(CTRL_CORE_CLK_EN);
+    lockstep_slack = -1;
+
+    /* verilator unroll_disable */
+    for (int phase = 0; phase < JOIN_PHASES; phase++) join_phase(phase);
+    check_counters("join");
+  endtask
+
+  // +test may name several tests, separated by commas, which run one after the other in one
+  // simulation, each from its own chip reset, so that a new case needs no run of its own.
+  function automatic void split_tests(string text, ref string names [$]);
+    int from;
+    from = 0;
+    for (int i = 0; i <= text.len(); i++) begin
+      if (i == text.len() || text[i] == ",") begin
+        if (i > from) names.push_back(text.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+  endfunction
+
+  // bench state back to that of a new run, before the next test's start_run
+  task automatic prepare_next_test();
+    wait_taken();
+    feeding = 1'b0;
+    stutter = 1'b0;
+    judging = 1'b0;
+    cut_allowed = 1'b0;
+    ordered_mode = 1'b0;
+    ports_open = 1'b1;
+    lockstep_slack = -1;
+    evt_load = 100;
+    core_running = 1'b1;
+    ro_running = 1'b1;
+    tx_running = 1'b1;
+    core_steps = -1;
+    test_mode = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      port_load[k] = 100;
+      force_until[k] = 0;
+      hold_until[k] = 0;
+    end
+    feed_weight = '{1, 1, 1, 1};
+    feed_window = 4;
+    feed_size_high = 4;
+    feed_gap_low = 1;
+    feed_gap_high = 4;
+    model = new(CLUSTER_ENTRIES);
+    reorder = new(model);
+    segment_first = accepted_ids.size();
+    site_column.delete();
+    site_row.delete();
+    site_free.delete();
+    loaded_index.delete();
+    loaded_coef.delete();
+    received.delete();
+    received_time.delete();
+    #(1000.0);
+  endtask
+
   initial begin : main
+    string names [$];
+    set_core_period();
     void'($value$plusargs("test=%s", test_name));
+    split_tests(test_name, names);
     trace = $test$plusargs("trace");
     begin
       int seed;
@@ -3570,21 +4114,26 @@
         timing_state ^= 32'(seed) * 32'h01000193;
       end
     end
-    case (test_name)
-      "workload": test_workload();
-      "unequal": test_unequal();
-      "ro_stop": test_clock_stops(1);
-      "tx_stop": test_clock_stops(2);
-      "core_stop": test_clock_stops(0);
-      "soft_reset": test_soft_reset();
-      "chip_reset": test_chip_reset();
-      "port_reset": test_port_reset();
-      "ring": test_ring();
-      "reorder": test_reorder();
-      "energy": test_energy();
-      "order": test_order();
-      default: fail({"no test named ", test_name});
-    endcase
+    foreach (names[n]) begin
+      test_name = names[n];
+      if (n > 0) prepare_next_test();
+      case (test_name)
+        "join": test_join();
+        "workload": test_workload();
+        "unequal": test_unequal();
+        "ro_stop": test_clock_stops(1);
+        "tx_stop": test_clock_stops(2);
+        "core_stop": test_clock_stops(0);
+        "soft_reset": test_soft_reset();
+        "chip_reset": test_chip_reset();
+        "port_reset": test_port_reset();
+        "ring": test_ring();
+        "reorder": test_reorder();
+        "energy": test_energy();
+        "order": test_order();
+        default: fail({"no test named ", test_name});
+      endcase
+    end
     finish_run();
   end
 
