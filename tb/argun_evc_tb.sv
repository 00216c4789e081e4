`timescale 1ns/1ps

module argun_evc_tb;

  import evc_model_pkg::*;

  // RING FRAMES AND REGISTER MAP
  localparam logic [2:0] OP_NOP = 3'd0;
  localparam logic [2:0] OP_WRITE_REG = 3'd1;
  localparam logic [2:0] OP_READ_REG = 3'd2;
  localparam logic [2:0] OP_WRITE_CORE = 3'd3;
  localparam logic [2:0] OP_READ_CORE = 3'd4;
  localparam logic [2:0] OP_WRITE_CAL = 3'd5;
  localparam logic [2:0] OP_READ_CAL = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  localparam logic [12:0] REG_CTRL = 13'h00;
  localparam logic [12:0] REG_STATUS = 13'h01;
  localparam logic [12:0] REG_RDATA_LO = 13'h02;
  localparam logic [12:0] REG_RDATA_HI = 13'h03;
  localparam logic [12:0] REG_ID = 13'h04;
  localparam logic [31:0] ID_VALUE = 32'h45564301;

  localparam logic [12:0] CORE_E_LOW = 13'h00;
  localparam logic [12:0] CORE_E_HIGH = 13'h01;
  localparam logic [12:0] CORE_WINDOW = 13'h02;
  localparam logic [12:0] CORE_HITS_IN = 13'h10;
  localparam logic [12:0] CORE_HITS_LATE = 13'h11;
  localparam logic [12:0] CORE_RECORDS = 13'h12;
  localparam logic [12:0] CORE_REJECTED = 13'h13;
  localparam logic [12:0] CORE_REJECTED_HITS = 13'h14;
  localparam logic [12:0] CORE_EVICTIONS = 13'h15;
  localparam logic [12:0] CORE_FLUSHES = 13'h16;

  localparam logic [31:0] CTRL_CORE_CLK_EN = 32'h01;
  localparam logic [31:0] CTRL_RST_CORE = 32'h02;
  localparam logic [31:0] CTRL_RST_RO = 32'h04;
  localparam logic [31:0] CTRL_RST_TX = 32'h08;
  localparam logic [31:0] CTRL_RST_CFG = 32'h10;

  localparam int STATUS_BUSY = 0;

  // the design's default table size
  localparam int CLUSTER_ENTRIES = 16;
  localparam int EVENT_FIFO_DEPTH = 8;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_ro = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  realtime core_half = 5.0;
  realtime ro_half = 6.25;
  realtime tx_half = 4.0;
  realtime cfg_half = 10.0;
  bit core_running = 1'b1;
  int core_steps = -1;  // clk_core toggles left, -1 while it runs free
  bit ro_running = 1'b1;
  bit tx_running = 1'b1;
  int ro_edges = 0;

  initial begin : core_clock
    real period_ns;
    period_ns = 10.0;
    if ($value$plusargs("period_ns=%f", period_ns)) core_half = period_ns / 2.0;
    forever begin
      #(core_half);
      if (!core_running) wait (core_running);
      if (core_steps == 0) wait (core_steps != 0);
      if (core_steps > 0) core_steps--;
      clk_core = ~clk_core;
    end
  end

  initial begin : ro_clock
    #(1.3);
    forever begin
      #(ro_half);
      if (!ro_running) wait (ro_running);
      clk_ro = ~clk_ro;
    end
  end

  initial begin : tx_clock
    #(2.1);
    forever begin
      #(tx_half);
      if (!tx_running) wait (tx_running);
      clk_tx = ~clk_tx;
    end
  end

  initial begin : cfg_clock
    #(0.7);
    forever begin
      #(cfg_half);
      clk_cfg = ~clk_cfg;
    end
  end

  // DESIGN
  logic rst_n = 1'b1;
  logic [39:0] hit_data [4];
  logic hit_valid [4];
  logic hit_ready [4];
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_last;
  logic evt_ready = 1'b0;
  logic cfg_sdi = 1'b0;
  logic cfg_stb = 1'b0;
  logic cfg_sdo;
  logic [7:0] scan_out;
  logic test_mode = 1'b0;

  argun_evc dut (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .hit0_data(hit_data[0]),
    .hit0_valid(hit_valid[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_data(hit_data[1]),
    .hit1_valid(hit_valid[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_data(hit_data[2]),
    .hit2_valid(hit_valid[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_data(hit_data[3]),
    .hit3_valid(hit_valid[3]),
    .hit3_ready(hit_ready[3]),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready),
    .cfg_sdi(cfg_sdi),
    .cfg_stb(cfg_stb),
    .cfg_sdo(cfg_sdo),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // VERDICT
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("BENCH FAIL at %0.1f ns (%s): %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
      $error("bench found %0d mismatches", errors);
    end
    $finish;
  endtask

  function automatic void expect_equal(string what, longint seen, longint expected);
    if (seen != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  realtime watchdog_ns = 3_000_000.0;

  initial begin : watchdog
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
    end
  end

  // RANDOM NUMBERS
  // Stimulus and timing draw from separate generators, so the hits stay the same when only the
  // timing changes.
  int unsigned stimulus_state = 32'h2545f491;
  int unsigned timing_state = 32'h9e3779b9;

  function automatic int unsigned stimulus_random();
    stimulus_state ^= stimulus_state << 13;
    stimulus_state ^= stimulus_state >> 17;
    stimulus_state ^= stimulus_state << 5;
    return stimulus_state;
  endfunction

  function automatic int unsigned timing_random();
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 17;
    timing_state ^= timing_state << 5;
    return timing_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(stimulus_random() % 32'(high - low + 1));
  endfunction

  function automatic int pick_timing(int low, int high);
    return low + int'(timing_random() % 32'(high - low + 1));
  endfunction

  function automatic bit timing_chance(int percent);
    return int'(timing_random() % 32'd100) < percent;
  endfunction

  // MODEL
  evc_model model = new(CLUSTER_ENTRIES);
  evc_reorder_model reorder = new(model);

  // HITS
  logic [39:0] hit_word_of [$];
  longint hit_time_of [$];
  int port_queue [4][$];
  longint gen_time = 64'd4000;

  function automatic int new_hit(int column, int row, int tot, longint time_count);
    int id;
    int port;
    id = hit_word_of.size();
    port = column / 32;
    hit_word_of.push_back(hit_word(column, row, tot, int'(time_count & 64'hffff)));
    hit_time_of.push_back(time_count);
    port_queue[port].push_back(id);
    return id;
  endfunction

  // HIT PORT DRIVERS
  int presented [4];
  int port_load [4];
  int force_until [4];
  int hold_until [4];
  bit ports_open = 1'b1;
  bit ordered_mode = 1'b0;
  int next_in_order = 0;
  int ordered_edge = 0;
  int accepted_ids [$];
  realtime accepted_time [$];
  int accepted_port [$];
  int accepted_total = 0;
  int port_accepts [4];
  realtime last_accept_time = 0.0;
  int max_accepted_id = -1;

  initial begin
    for (int k = 0; k < 4; k++) begin
      hit_data[k] = 40'd0;
      hit_valid[k] = 1'b0;
      presented[k] = -1;
      port_load[k] = 100;
      force_until[k] = 0;
      hold_until[k] = 0;
      port_accepts[k] = 0;
    end
  end

  task automatic take_hit(int k);
    int id;
    id = presented[k];
    presented[k] = -1;
    hit_valid[k] <= 1'b0;
    accepted_ids.push_back(id);
    accepted_time.push_back($realtime);
    accepted_port.push_back(k);
    accepted_total++;
    port_accepts[k]++;
    last_accept_time = $realtime;
    if (id > max_accepted_id) max_accepted_id = id;
    if (ordered_mode) begin
      if (id == next_in_order) next_in_order++;
      ordered_edge = ro_edges;
    end
  endtask

  // The column readout keeps its ports close in time. With lockstep_slack set, a port offers a hit
  // only when it lies no more than that many counts after the oldest hit waiting at any port.
  int lockstep_slack = -1;

  function automatic longint oldest_waiting();
    longint oldest;
    oldest = 64'h7fffffffffffffff;
    for (int k = 0; k < 4; k++) begin
      if (presented[k] >= 0 && hit_time_of[presented[k]] < oldest) oldest = hit_time_of[presented[k]];
      if (port_queue[k].size() > 0 && hit_time_of[port_queue[k][0]] < oldest) oldest = hit_time_of[port_queue[k][0]];
    end
    return oldest;
  endfunction

  function automatic bit may_offer(int k);
    if (port_queue[k].size() == 0) return 0;
    return lockstep_slack < 0 || hit_time_of[port_queue[k][0]] <= oldest_waiting() + longint'(lockstep_slack);
  endfunction

  task automatic offer_hit(int k);
    int id;
    if (!ports_open || port_queue[k].size() == 0 || ro_edges < hold_until[k]) return;
    id = port_queue[k][0];
    if (ordered_mode && (id != next_in_order || ro_edges < ordered_edge + 2)) return;
    if (!may_offer(k)) return;
    if (ro_edges > force_until[k] && !timing_chance(port_load[k])) return;
    void'(port_queue[k].pop_front());
    presented[k] = id;
    hit_data[k] <= hit_word_of[id];
    hit_valid[k] <= 1'b1;
  endtask

  always @(posedge clk_ro) begin
    ro_edges = ro_edges + 1;
    for (int k = 0; k < 4; k++) begin
      if (hit_valid[k] && hit_ready[k] && presented[k] >= 0) take_hit(k);
      if (presented[k] < 0) offer_hit(k);
    end
  end

  function automatic bit ports_idle();
    for (int k = 0; k < 4; k++) if (port_queue[k].size() != 0 || presented[k] >= 0) return 0;
    return 1;
  endfunction

  task automatic wait_presented_none();
    for (int k = 0; k < 4; k++) while (presented[k] >= 0) #(20.0);
  endtask

  function automatic int queued_hits();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++) n += port_queue[k].size();
    return n;
  endfunction

  // EVENT RECEIVER
  int evt_load = 100;
  bit trace = 1'b0;
  logic [31:0] first_word = 32'd0;
  bit have_first = 1'b0;
  logic [63:0] received [$];
  realtime received_time [$];
  realtime evt_word_time [$];
  realtime last_evt_time = 0.0;
  int evt_words = 0;
  int cut_records = 0;
  bit cut_allowed = 1'b0;
  bit measure_events = 1'b0;
  int measure_words = 0;
  int measure_cycles = 0;
  bit evt_waiting = 1'b0;
  bit judging = 1'b0;
  logic [32:0] evt_waiting_word = 33'd0;

  always @(posedge clk_tx) begin
    if (measure_events) measure_cycles++;

    // a word offered and not taken stays until it is taken
    if (judging && evt_waiting && rst_n === 1'b1 && !cut_allowed &&
        (evt_valid !== 1'b1 || {evt_last, evt_data} !== evt_waiting_word))
      fail("evt_valid, evt_data or evt_last changed before evt_ready took the word");
    evt_waiting = (evt_valid === 1'b1 && evt_ready !== 1'b1);
    evt_waiting_word = {evt_last, evt_data};

    if (trace) $display("%0.1f ns: evt_valid %b evt_ready %b evt_last %b evt_data %h", $realtime, evt_valid, evt_ready, evt_last, evt_data);
    if (judging && evt_valid === 1'b1 && evt_ready === 1'b1) begin
      evt_words++;
      if (measure_events) measure_words++;
      evt_word_time.push_back($realtime);
      last_evt_time = $realtime;
      if (!have_first) begin
        if (evt_last) begin
          if (!cut_allowed) fail("a second record word arrived without a first one");
        end else begin
          first_word = evt_data;
          have_first = 1'b1;
        end
      end else if (!evt_last) begin
        cut_records++;
        if (!cut_allowed) fail("a record was cut short: a first word followed another first word");
        first_word = evt_data;
      end else begin
        received.push_back({first_word, evt_data});
        received_time.push_back($realtime);
        have_first = 1'b0;
      end
    end
    evt_ready <= timing_chance(evt_load);
  end

  // EDGE TIMES
  // The bench judges the ports against rising edges of their clocks and of clk_core, counted from
  // the strobe that sets or clears a reset bit.
  realtime ro_edge_time [$];
  realtime tx_edge_time [$];
  realtime core_edge_time [$];

  always @(posedge clk_ro) ro_edge_time.push_back($realtime);
  always @(posedge clk_tx) tx_edge_time.push_back($realtime);
  always @(posedge clk_core) core_edge_time.push_back($realtime);

  // the count-th edge after the moment, or a time far ahead while that edge has not come
  function automatic realtime nth_edge(const ref realtime edges [$], realtime moment, int count);
    int low;
    int high;
    low = 0;
    high = edges.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (edges[middle] > moment) high = middle;
      else low = middle + 1;
    end
    if (low + count - 1 >= edges.size()) return 1.0e15;
    return edges[low + count - 1];
  endfunction

  function automatic realtime ro_edge(realtime moment, int count);
    return nth_edge(ro_edge_time, moment, count);
  endfunction

  function automatic realtime tx_edge(realtime moment, int count);
    return nth_edge(tx_edge_time, moment, count);
  endfunction

  function automatic realtime core_edge(realtime moment, int count);
    return nth_edge(core_edge_time, moment, count);
  endfunction

  // RING
  // A process of its own shifts the frames. A test queues a batch of frames, which go out back to
  // back, and waits for the batch to finish. ring_result then holds the 80 bits that left the ring
  // while each frame shifted in, and ring_result_time the time of each strobe.
  realtime strobe_time = 0.0;
  logic [31:0] ctrl_shadow = 32'd0;
  logic [80:0] ring_batch [$];
  logic [80:0] ring_jobs [$];
  logic [79:0] ring_previous [$];
  realtime ring_strobes [$];
  logic [79:0] ring_result [$];
  realtime ring_result_time [$];
  int ring_posted = 0;
  int ring_finished = 0;

  // cfg_sdo is sampled just after a falling edge, before the rising edge that shifts
  initial begin : ring_engine
    forever begin
      wait (ring_posted != ring_finished);
      @(negedge clk_cfg);
      while (ring_jobs.size() > 0) begin
        logic [80:0] job;
        logic [79:0] previous;
        job = ring_jobs.pop_front();
        previous = 80'd0;
        if (!job[80]) begin
          for (int i = 79; i >= 0; i--) begin
            previous[i] = cfg_sdo;
            cfg_sdi <= job[i];
            cfg_stb <= 1'b0;
            @(negedge clk_cfg);
          end
        end
        cfg_stb <= 1'b1;
        @(posedge clk_cfg);
        strobe_time = $realtime;
        if (trace) $display("%0.1f ns: ring strobe %h", $realtime, job);
        @(negedge clk_cfg);
        cfg_stb <= 1'b0;
        cfg_sdi <= 1'b0;
        ring_previous.push_back(previous);
        ring_strobes.push_back(strobe_time);
        ring_finished++;
      end
    end
  end

  function automatic void queue_frame(logic [2:0] op, logic [12:0] address, logic [63:0] data);
    ring_batch.push_back({1'b0, op, address, data});
  endfunction

  // executes the frame held in the ring once more, in the cycle after the previous strobe
  function automatic void queue_strobe_again();
    ring_batch.push_back({1'b1, 80'd0});
  endfunction

  task automatic ring_send();
    ring_result.delete();
    ring_result_time.delete();
    foreach (ring_batch[i]) ring_jobs.push_back(ring_batch[i]);
    ring_posted += ring_batch.size();
    ring_batch.delete();
    wait (ring_finished == ring_posted);
    while (ring_previous.size() > 0) begin
      ring_result.push_back(ring_previous.pop_front());
      ring_result_time.push_back(ring_strobes.pop_front());
    end
  endtask

  task automatic do_reg_write(logic [12:0] address, logic [31:0] value);
    queue_frame(OP_WRITE_REG, address, {32'd0, value});
    ring_send();
  endtask

  function automatic void check_read_reg(logic [12:0] address, logic [79:0] previous);
    if (previous[79:64] !== {OP_READ_REG, address})
      fail($sformatf("READ_REG 0x%0h did not keep its op and address: %h", address, previous[79:64]));
    if (previous[63:32] !== 32'd0) fail($sformatf("READ_REG 0x%0h is not zero-extended: %h", address, previous[63:0]));
  endfunction

  task automatic do_reg_read(input logic [12:0] address, output logic [31:0] value);
    queue_frame(OP_READ_REG, address, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    check_read_reg(address, ring_result[1]);
    value = ring_result[1][31:0];
  endtask

  task automatic set_ctrl(logic [31:0] value);
    reg_write(REG_CTRL, value);
    ctrl_shadow = value;
  endtask

  task automatic do_core_write(logic [12:0] address, logic [31:0] value);
    queue_frame(OP_WRITE_CORE, address, {32'd0, value});
    ring_send();
    if (address == CORE_E_LOW) model.e_low = int'(value[15:0]);
    if (address == CORE_E_HIGH) model.e_high = int'(value[15:0]);
    if (address == CORE_WINDOW) model.window = int'(value[15:0]);
  endtask

  task automatic do_core_read(input logic [12:0] address, output logic [31:0] value);
    queue_frame(OP_READ_CORE, address, 64'd0);
    queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    check_read_reg(REG_RDATA_LO, ring_result[2]);
    value = ring_result[2][31:0];
  endtask

  task automatic do_cal_write(int index, logic [63:0] coef);
    queue_frame(OP_WRITE_CAL, 13'(index), coef);
    ring_send();
  endtask

  task automatic do_cal_read(input int index, output logic [63:0] coef);
    queue_frame(OP_READ_CAL, 13'(index), 64'd0);
    queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
    queue_frame(OP_READ_REG, REG_RDATA_HI, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    coef = {ring_result[3][31:0], ring_result[2][31:0]};
  endtask

  task automatic configure(int e_low, int e_high, int window);
    core_write(CORE_E_LOW, 32'(e_low));
    core_write(CORE_E_HIGH, 32'(e_high));
    core_write(CORE_WINDOW, 32'(window));
  endtask

  // CALIBRATION AND SITES
  // A site is a 2x2 pixel block. Sites stand at least four pixels apart, so clusters on different
  // sites never touch, and every subset of a site's pixels is one cluster in any order.
  int site_column [$];
  int site_row [$];
  longint site_free [$];
  int loaded_index [$];
  logic [63:0] loaded_coef [$];

  function automatic logic [63:0] typical_coef();
    return make_coef(pick(-200, 200), pick(128, 768), pick(-2000, 2000), pick(0, 60));
  endfunction

  task automatic do_load_pixel(int column, int row, logic [63:0] coef);
    int index;
    index = int'({row[5:0], column[6:0]});
    do_cal_write(index, coef);
    model.set_calibration(index, coef);
    loaded_index.push_back(index);
    loaded_coef.push_back(coef);
  endtask

  task automatic do_add_site(int column, int row);
    site_column.push_back(column);
    site_row.push_back(row);
    site_free.push_back(0);
    /* verilator unroll_disable */
    for (int pixel = 0; pixel < 4; pixel++) do_load_pixel(column + pixel % 2, row + pixel / 2, typical_coef());
  endtask

  // ORDER-FREE TRAFFIC
  // Clusters follow each other by gap counts of ToA, each on a free site of a port chosen by weight,
  // with hits no more than two counts apart.
  task automatic do_make_clusters(int clusters, int size_low, int size_high, int gap_low, int gap_high,
                               int weight [4], int tot_low, int window);
    for (int n = 0; n < clusters; n++) begin
      int port;
      int site;
      int size;
      int total;
      int draw;
      int candidates [$];
      int order [4];
      longint times [4];
      gen_time += longint'(pick(gap_low, gap_high));
      total = weight[0] + weight[1] + weight[2] + weight[3];
      draw = pick(0, total - 1);
      port = 0;
      while (draw >= weight[port]) begin
        draw -= weight[port];
        port++;
      end
      forever begin
        candidates.delete();
        foreach (site_column[s]) if (site_column[s] / 32 == port && site_free[s] <= gen_time) candidates.push_back(s);
        if (candidates.size() > 0) break;
        gen_time++;
      end
      site = candidates[pick(0, candidates.size() - 1)];
      size = pick(size_low, size_high);
      for (int j = 0; j < 4; j++) order[j] = j;
      for (int j = 3; j > 0; j--) begin
        int other;
        int swap;
        other = pick(0, j);
        swap = order[j];
        order[j] = order[other];
        order[other] = swap;
      end
      for (int j = 0; j < size; j++) times[j] = gen_time + longint'(pick(0, 2));
      for (int j = 1; j < size; j++)
        for (int i = j; i > 0 && times[i] < times[i - 1]; i--) begin
          longint swap;
          swap = times[i];
          times[i] = times[i - 1];
          times[i - 1] = swap;
        end
      for (int j = 0; j < size; j++)
        void'(new_hit(site_column[site] + order[j] % 2, site_row[site] + order[j] / 2, pick(tot_low, 1023), times[j]));
      site_free[site] = gen_time + 2 + longint'(window) + 4;
    end
  endtask

  // a steady supply while feeding is set
  bit feeding = 1'b0;
  int feed_weight [4] = '{1, 1, 1, 1};
  int feed_window = 4;
  int feed_size_high = 4;
  int feed_gap_low = 1;
  int feed_gap_high = 4;

  initial begin : feeder
    forever begin
      wait (feeding);
      while (feeding) begin
        if (queued_hits() < 160) do_make_clusters(40, 1, feed_size_high, feed_gap_low, feed_gap_high, feed_weight, 30, feed_window);
        #(200.0);
      end
    end
  end

  // CHECKPOINTS
  int segment_first = 0;

  // hits accepted since the last segment, in ToA order or in the order taken, through the model
  task automatic do_model_segment(bit sorted, int last = -1);
    longint keys [$];
    if (last < 0) last = accepted_ids.size();
    for (int i = segment_first; i < last; i++) begin
      int id;
      id = accepted_ids[i];
      if (sorted) keys.push_back((hit_time_of[id] << 22) | longint'(id));
      else keys.push_back(longint'(id));
    end
    if (sorted) keys.sort();
    foreach (keys[i]) begin
      int id;
      logic [39:0] word;
      id = int'(keys[i] & 64'h3fffff);
      word = hit_word_of[id];
      reorder.write(word);
    end
    reorder.idle();
    segment_first = last;
  endtask

  function automatic int first_accept_after(realtime moment);
    for (int i = 0; i < accepted_time.size(); i++) if (accepted_time[i] > moment) return i;
    return accepted_time.size();
  endfunction

  task automatic do_wait_quiet(string label, realtime quiet = 3000.0, realtime limit = 400000.0);
    realtime start;
    start = $realtime;
    forever begin
      #(250.0);
      if (ports_idle() && $realtime - last_accept_time >= quiet && $realtime - last_evt_time >= quiet &&
          $realtime - start >= quiet) break;
      if ($realtime - start > limit) begin
        fail($sformatf("%s: traffic did not drain (%0d hits queued, %0d accepted)", label, queued_hits(), accepted_total));
        finish_run();
      end
    end
  endtask

  // received records against the model's: every expected one once, nothing else, apart from
  // optional ones and an allowed number of lost ones
  task automatic do_compare_records_now(string label, int allowed_missing, logic [63:0] optional [$]);
    int pool [logic [63:0]];
    int spare [logic [63:0]];
    int missing;
    int shown;
    foreach (model.records[i]) begin
      if (pool.exists(model.records[i])) pool[model.records[i]]++;
      else pool[model.records[i]] = 1;
    end
    foreach (optional[i]) begin
      if (spare.exists(optional[i])) spare[optional[i]]++;
      else spare[optional[i]] = 1;
    end
    shown = 0;
    foreach (received[i]) begin
      if (pool.exists(received[i]) && pool[received[i]] > 0) pool[received[i]]--;
      else if (spare.exists(received[i]) && spare[received[i]] > 0) spare[received[i]]--;
      else begin
        fail($sformatf("%s: unexpected or repeated record %s at %0.1f ns", label, record_text(received[i]), received_time[i]));
      end
    end
    missing = 0;
    foreach (pool[key]) missing += pool[key];
    if (missing > allowed_missing) begin
      fail($sformatf("%s: %0d of %0d expected records missing (%0d allowed)", label, missing, model.records.size(), allowed_missing));
      foreach (pool[key]) if (pool[key] > 0 && shown < 8) begin
        $display("  missing %s", record_text(key));
        shown++;
      end
    end
    $display("%s: %0d records received, %0d expected, %0d optional, %0d missing, %0d hits, %0d late, %0d rejected clusters, at most %0d entries open",
             label, received.size(), model.records.size(), optional.size(), missing, model.hits, model.late_hits, model.rejected,
             model.most_open);
    if (model.missing_calibration != 0) fail($sformatf("%s: the stimulus used %0d hits of pixels without calibration", label, model.missing_calibration));
    if (model.overflows != 0) fail($sformatf("%s: the stimulus overflowed a cluster sum", label));
    model.records.delete();
    received.delete();
    received_time.delete();
  endtask

  task automatic do_check_counters(string label, bit check_evictions = 1'b1, int flush_slack = 1);
    logic [31:0] value;
    do_core_read(CORE_HITS_IN, value);
    expect_equal({label, ": HITS_IN"}, value, model.hits);
    do_core_read(CORE_HITS_LATE, value);
    expect_equal({label, ": HITS_LATE"}, value, model.late_hits);
    do_core_read(CORE_RECORDS, value);
    expect_equal({label, ": RECORDS"}, value, model.records_made);
    do_core_read(CORE_REJECTED, value);
    expect_equal({label, ": REJECTED"}, value, model.rejected);
    do_core_read(CORE_REJECTED_HITS, value);
    expect_equal({label, ": REJECTED_HITS"}, value, model.rejected_hits);
    if (check_evictions) begin
      do_core_read(CORE_EVICTIONS, value);
      expect_equal({label, ": EVICTIONS"}, value, model.evictions);
    end
    // one flush more is allowed for the idle time after reset, before any hit
    do_core_read(CORE_FLUSHES, value);
    if (int'(value) < model.flushes || int'(value) > model.flushes + flush_slack)
      fail($sformatf("%s: FLUSHES is %0d, %0d to %0d idle flushes expected", label, value, model.flushes, model.flushes + flush_slack));
  endtask

  // no transfer over (from, to], the edge at to included
  task automatic do_check_no_accepts(string label, realtime from, realtime to);
    foreach (accepted_time[i])
      if (accepted_time[i] > from && accepted_time[i] <= to + 0.001)
        fail($sformatf("%s: hit port %0d accepted a word at %0.1f ns, inside the reset (%0.1f to %0.1f ns)",
                       label, accepted_port[i], accepted_time[i], from, to));
  endtask

  task automatic do_check_no_words(string label, realtime from, realtime to);
    foreach (evt_word_time[i])
      if (evt_word_time[i] > from && evt_word_time[i] <= to + 0.001)
        fail($sformatf("%s: the serializer sent a word at %0.1f ns, inside the reset (%0.1f to %0.1f ns)",
                       label, evt_word_time[i], from, to));
  endtask

  // every port of the mask takes a word after the moment and no later than the limit
  task automatic do_check_ports_open_by(string label, realtime moment, realtime limit, int mask);
    realtime first [4];
    for (int k = 0; k < 4; k++) first[k] = -1.0;
    foreach (accepted_time[i])
      if (accepted_time[i] > moment && first[accepted_port[i]] < 0.0) first[accepted_port[i]] = accepted_time[i];
    for (int k = 0; k < 4; k++) begin
      if (!mask[k]) continue;
      if (first[k] < 0.0)
        fail($sformatf("%s: hit port %0d took nothing after %0.1f ns, expected by %0.1f ns", label, k, moment, limit));
      else if (first[k] > limit + 0.001)
        fail($sformatf("%s: hit port %0d took its first word at %0.1f ns, expected by %0.1f ns", label, k, first[k], limit));
    end
  endtask

  task automatic do_check_word_by(string label, realtime moment, realtime limit);
    realtime first;
    first = -1.0;
    foreach (evt_word_time[i])
      if (evt_word_time[i] > moment && first < 0.0) first = evt_word_time[i];
    if (first < 0.0) fail($sformatf("%s: the serializer sent nothing after %0.1f ns, expected by %0.1f ns", label, moment, limit));
    else if (first > limit + 0.001)
      fail($sformatf("%s: the serializer sent its first word at %0.1f ns, expected by %0.1f ns", label, first, limit));
  endtask

  // START
  task automatic start_run(realtime cfg_period, realtime watchdog);
    realtime forced_cfg;
    // +cfg_ns gives the ring its real period in a run that power analysis replays
    if ($value$plusargs("cfg_ns=%f", forced_cfg) && forced_cfg > cfg_period) begin
      watchdog = watchdog * forced_cfg / cfg_period;
      cfg_period = forced_cfg;
    end
    watchdog_ns = watchdog;
    cfg_half = cfg_period / 2.0;
    check_model_arithmetic();

    // rst_n falls before the first clock edge
    #(1.0);
    rst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_cfg);

    // The gated core clock does not run in reset. A simulation that starts from random flops sees
    // a reset synchronizer output that starts low make no edge, so the gated domain would keep its
    // random state until its first edge. The gate is opened once and rst_n applied again, after
    // which every domain has seen its reset fall, and only then are outputs judged.
    set_ctrl(CTRL_CORE_CLK_EN);
    #(500.0);
    rst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    ctrl_shadow = 32'd0;
    have_first = 1'b0;
    received.delete();
    received_time.delete();
    evt_word_time.delete();
    judging = 1'b1;
    repeat (4) @(posedge clk_cfg);
  endtask

  // hand-computed values
  task automatic check_model_arithmetic();
    int energy;
    bit zero_den;
    evc_model local_model;
    evc_reorder_model local_reorder;
    string text [$];
    logic [63:0] expected [$];
    hit_energy(100, make_coef(10, 'h180, 300, 40), energy, zero_den);
    expect_equal("model energy, plain", energy, 165);
    hit_energy(100, make_coef(10, 'h180, -301, 40), energy, zero_den);
    expect_equal("model energy, quotient toward zero", energy, 155);
    hit_energy(40, make_coef(10, 'h180, 300, 40), energy, zero_den);
    expect_equal("model energy, zero denominator", {energy, 31'(zero_den)}, {32'd0, 31'd1});
    hit_energy(1000, make_coef(-32768, 'h100, 0, 0), energy, zero_den);
    expect_equal("model energy, clamp at zero", {energy, 31'(zero_den)}, 0);
    hit_energy(1023, make_coef(32767, 'hffff, 0, 0), energy, zero_den);
    expect_equal("model energy, clamp at the top", energy, 65535);
    hit_energy(255, make_coef(0, 'h101, -7, 250), energy, zero_den);
    expect_equal("model energy, Q8.8 slope", energy, 254);
    local_model = new(16);
    local_reorder = new(local_model);
    local_model.set_calibration(calibration_index(hit_word(10, 20, 0, 0)), make_coef(0, 'h100, 0, 0));
    local_model.set_calibration(calibration_index(hit_word(11, 20, 0, 0)), make_coef(0, 'h100, 0, 0));
    local_reorder.write(hit_word(10, 20, 100, 1000));
    local_reorder.write(hit_word(11, 20, 300, 1001));
    local_reorder.idle();
    expected.push_back(make_record(0, 2, 400, 16'd1000, 320, 168));
    if (compare_records(expected, local_model.records, text) != 0) fail("model cluster record differs from the hand-computed one");
  endtask

  // HIT RATE AND EVENT RATE
  // HITS_IN is read twice through the ring. clk_cfg runs at a whole number of core periods, so
  // both reads are taken at the same phase of clk_core and the window is exact.
  task automatic measure_hit_rate();
    logic [31:0] first_count;
    logic [31:0] second_count;
    int first_ports;
    int second_ports;
    real cycles;
    real rate;
    int gap;
    first_ports = accepted_total;
    queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
    queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
    // a window of at least 36 us at any ring period
    gap = int'(21.0 * 20.0 / (2.0 * cfg_half));
    if (gap < 1) gap = 1;
    repeat (gap) queue_frame(OP_NOP, 13'd0, 64'd0);
    queue_frame(OP_READ_CORE, CORE_HITS_IN, 64'd0);
    queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    second_ports = accepted_total;
    first_count = ring_result[2][31:0];
    second_count = ring_result[gap + 4][31:0];
    cycles = (ring_result_time[gap + 2] - ring_result_time[0]) / (2.0 * core_half);
    rate = real'(second_count - first_count) / cycles * 100.0;
    $display("hit rate: %0d hits taken in %0.1f core cycles, about %0d accepted at the ports", second_count - first_count,
             cycles, second_ports - first_ports);
    $display("FIGURE hit_rate_mhits %0.2f", rate);
  endtask

  task automatic measure_event_rate(int cycles);
    real rate;
    measure_words = 0;
    measure_cycles = 0;
    measure_events = 1'b1;
    wait (measure_cycles >= cycles);
    measure_events = 1'b0;
    rate = real'(measure_words) / 2.0 / (real'(measure_cycles) * 2.0 * tx_half) * 1000.0;
    $display("event rate: %0d words in %0d serializer cycles", measure_words, measure_cycles);
    $display("FIGURE event_rate_mevents %0.2f", rate);
  endtask

  // CLOCK STOPS
  task automatic stop_clock(int which, realtime duration);
    case (which)
      0: core_running = 1'b0;
      1: ro_running = 1'b0;
      default: tx_running = 1'b0;
    endcase
    #(duration);
    case (which)
      0: core_running = 1'b1;
      1: ro_running = 1'b1;
      default: tx_running = 1'b1;
    endcase
  endtask

  // TESTS
  // SERVICES
  // The longer tasks run in one process of their own, and the tests reach them through the short
  // wrappers below, so that each is compiled once instead of at every call.
  localparam int SERVICE_REG_WRITE = 2;
  localparam int SERVICE_REG_READ = 3;
  localparam int SERVICE_CORE_WRITE = 4;
  localparam int SERVICE_CORE_READ = 5;
  localparam int SERVICE_CAL_WRITE = 6;
  localparam int SERVICE_CAL_READ = 7;
  localparam int SERVICE_LOAD_PIXEL = 8;
  localparam int SERVICE_ADD_SITE = 9;
  localparam int SERVICE_CLUSTERS = 10;
  localparam int SERVICE_SEGMENT = 11;
  localparam int SERVICE_QUIET = 12;
  localparam int SERVICE_COMPARE = 13;
  localparam int SERVICE_COUNTERS = 14;
  localparam int SERVICE_NO_ACCEPTS = 15;
  localparam int SERVICE_NO_WORDS = 16;
  localparam int SERVICE_PORTS_OPEN = 17;
  localparam int SERVICE_CONSERVATION = 18;
  localparam int SERVICE_WORD_BY = 19;

  int service_code = 0;
  int service_posted = 0;
  int service_finished = 0;
  string service_label = "";
  longint service_argument [8];
  int service_weight [4];
  realtime service_time [2];
  logic [63:0] service_records [$];
  logic [31:0] service_value = 32'd0;
  logic [63:0] service_coef = 64'd0;

  task automatic call_service(int code);
    service_code = code;
    service_posted++;
    wait (service_finished == service_posted);
  endtask

  initial begin : service
    forever begin
      wait (service_posted != service_finished);
      case (service_code)
        SERVICE_REG_WRITE: do_reg_write(13'(service_argument[0]), 32'(service_argument[1]));
        SERVICE_REG_READ: do_reg_read(13'(service_argument[0]), service_value);
        SERVICE_CORE_WRITE: do_core_write(13'(service_argument[0]), 32'(service_argument[1]));
        SERVICE_CORE_READ: do_core_read(13'(service_argument[0]), service_value);
        SERVICE_CAL_WRITE: do_cal_write(int'(service_argument[0]), service_coef);
        SERVICE_CAL_READ: do_cal_read(int'(service_argument[0]), service_coef);
        SERVICE_LOAD_PIXEL: do_load_pixel(int'(service_argument[0]), int'(service_argument[1]), service_coef);
        SERVICE_ADD_SITE: do_add_site(int'(service_argument[0]), int'(service_argument[1]));
        SERVICE_CLUSTERS:
          do_make_clusters(int'(service_argument[0]), int'(service_argument[1]), int'(service_argument[2]),
                           int'(service_argument[3]), int'(service_argument[4]), service_weight,
                           int'(service_argument[5]), int'(service_argument[6]));
        SERVICE_SEGMENT: do_model_segment(service_argument[0] != 0, int'(service_argument[1]));
        SERVICE_QUIET: do_wait_quiet(service_label, service_time[0], service_time[1]);
        SERVICE_COMPARE: do_compare_records_now(service_label, int'(service_argument[0]), service_records);
        SERVICE_COUNTERS: do_check_counters(service_label, service_argument[0] != 0, int'(service_argument[1]));
        SERVICE_NO_ACCEPTS: do_check_no_accepts(service_label, service_time[0], service_time[1]);
        SERVICE_NO_WORDS: do_check_no_words(service_label, service_time[0], service_time[1]);
        SERVICE_PORTS_OPEN: do_check_ports_open_by(service_label, service_time[0], service_time[1], int'(service_argument[0]));
        SERVICE_WORD_BY: do_check_word_by(service_label, service_time[0], service_time[1]);
        SERVICE_CONSERVATION:
          do_conservation(service_label, int'(service_argument[0]), int'(service_argument[1]), service_argument[2] != 0,
                          32'(service_argument[3]), 32'(service_argument[4]), 32'(service_argument[5]),
                          32'(service_argument[6]));
        default: fail($sformatf("no service %0d", service_code));
      endcase
      service_finished = service_posted;
    end
  end

  task automatic reg_write(logic [12:0] address, logic [31:0] value);
    service_argument[0] = longint'(address);
    service_argument[1] = longint'(value);
    call_service(SERVICE_REG_WRITE);
  endtask

  task automatic reg_read(input logic [12:0] address, output logic [31:0] value);
    service_argument[0] = longint'(address);
    call_service(SERVICE_REG_READ);
    value = service_value;
  endtask

  task automatic core_write(logic [12:0] address, logic [31:0] value);
    service_argument[0] = longint'(address);
    service_argument[1] = longint'(value);
    call_service(SERVICE_CORE_WRITE);
  endtask

  task automatic core_read(input logic [12:0] address, output logic [31:0] value);
    service_argument[0] = longint'(address);
    call_service(SERVICE_CORE_READ);
    value = service_value;
  endtask

  task automatic cal_write(int index, logic [63:0] coef);
    service_argument[0] = longint'(index);
    service_coef = coef;
    call_service(SERVICE_CAL_WRITE);
  endtask

  task automatic cal_read(input int index, output logic [63:0] coef);
    service_argument[0] = longint'(index);
    call_service(SERVICE_CAL_READ);
    coef = service_coef;
  endtask

  task automatic load_pixel(int column, int row, logic [63:0] coef);
    service_argument[0] = longint'(column);
    service_argument[1] = longint'(row);
    service_coef = coef;
    call_service(SERVICE_LOAD_PIXEL);
  endtask

  task automatic add_site(int column, int row);
    service_argument[0] = longint'(column);
    service_argument[1] = longint'(row);
    call_service(SERVICE_ADD_SITE);
  endtask

  task automatic make_clusters(int clusters, int size_low, int size_high, int gap_low, int gap_high,
                               int weight [4], int tot_low, int window);
    service_argument[0] = longint'(clusters);
    service_argument[1] = longint'(size_low);
    service_argument[2] = longint'(size_high);
    service_argument[3] = longint'(gap_low);
    service_argument[4] = longint'(gap_high);
    service_argument[5] = longint'(tot_low);
    service_argument[6] = longint'(window);
    service_weight = weight;
    call_service(SERVICE_CLUSTERS);
  endtask

  task automatic model_segment(bit sorted, int last = -1);
    service_argument[0] = longint'(sorted);
    service_argument[1] = longint'(last);
    call_service(SERVICE_SEGMENT);
  endtask

  task automatic wait_quiet(string label, realtime quiet = 3000.0, realtime limit = 400000.0);
    service_label = label;
    service_time[0] = quiet;
    service_time[1] = limit;
    call_service(SERVICE_QUIET);
  endtask

  task automatic compare_records_now(string label, int allowed_missing, logic [63:0] optional [$]);
    service_label = label;
    service_argument[0] = longint'(allowed_missing);
    service_records = optional;
    call_service(SERVICE_COMPARE);
  endtask

  task automatic check_counters(string label, bit check_evictions = 1'b1, int flush_slack = 1);
    service_label = label;
    service_argument[0] = longint'(check_evictions);
    service_argument[1] = longint'(flush_slack);
    call_service(SERVICE_COUNTERS);
  endtask

  task automatic check_no_accepts(string label, realtime from, realtime to);
    service_label = label;
    service_time[0] = from;
    service_time[1] = to;
    call_service(SERVICE_NO_ACCEPTS);
  endtask

  task automatic check_no_words(string label, realtime from, realtime to);
    service_label = label;
    service_time[0] = from;
    service_time[1] = to;
    call_service(SERVICE_NO_WORDS);
  endtask

  // a restarted port takes a word within eight of its cycles
  task automatic check_ports_accept_after(string label, realtime moment, int mask);
    check_ports_open_by(label, moment, moment + 8.0 * 2.0 * ro_half, mask);
  endtask

  task automatic check_ports_open_by(string label, realtime moment, realtime limit, int mask);
    service_label = label;
    service_time[0] = moment;
    service_time[1] = limit;
    service_argument[0] = longint'(mask);
    call_service(SERVICE_PORTS_OPEN);
  endtask

  task automatic check_word_by(string label, realtime moment, realtime limit);
    service_label = label;
    service_time[0] = moment;
    service_time[1] = limit;
    call_service(SERVICE_WORD_BY);
  endtask

  task automatic conservation(string label, int sent, int energy_sent, bit only_whole,
                              logic [31:0] records_base, logic [31:0] rejected_base, logic [31:0] hits_base,
                              logic [31:0] late_base);
    service_label = label;
    service_argument[0] = longint'(sent);
    service_argument[1] = longint'(energy_sent);
    service_argument[2] = longint'(only_whole);
    service_argument[3] = longint'(records_base);
    service_argument[4] = longint'(rejected_base);
    service_argument[5] = longint'(hits_base);
    service_argument[6] = longint'(late_base);
    call_service(SERVICE_CONSERVATION);
  endtask

  // TEST HELPERS

  task automatic wait_taken(realtime limit = 300000.0);
    realtime start;
    start = $realtime;
    while (!ports_idle()) begin
      #(50.0);
      if ($realtime - start > limit) begin
        fail($sformatf("%0d queued hits were not taken", queued_hits()));
        finish_run();
      end
    end
  endtask

  // from here hits are taken one at a time in the order they were made
  task automatic begin_ordered();
    wait_taken();
    ordered_mode = 1'b1;
    next_in_order = hit_word_of.size();
  endtask

  task automatic end_ordered();
    wait_taken();
    ordered_mode = 1'b0;
  endtask

  task automatic add_small_sites();
    for (int k = 0; k < 4; k++) begin
      add_site(32 * k + 8, 10);
      add_site(32 * k + 20, 80);
    end
  endtask

  task automatic start_feeder(int load);
    lockstep_slack = 32;
    for (int k = 0; k < 4; k++) port_load[k] = load;
    feeding = 1'b1;
  endtask

  // A READ_CAL waits while the pipeline is held, so STATUS is polled before RDATA is read.
  task automatic check_calibration_word(string label, int entry);
    logic [31:0] value;
    logic [63:0] coef;
    int polls;
    queue_frame(OP_READ_CAL, 13'(loaded_index[entry]), 64'd0);
    ring_send();
    polls = 0;
    do begin
      reg_read(REG_STATUS, value);
      polls++;
    end while (value[STATUS_BUSY] && polls < 20);
    expect_equal({label, ": STATUS after a calibration read"}, value, 32'h4);
    reg_read(REG_RDATA_LO, value);
    coef[31:0] = value;
    reg_read(REG_RDATA_HI, value);
    coef[63:32] = value;
    expect_equal($sformatf("%s: calibration word 0x%0h read during traffic", label, loaded_index[entry]), coef, loaded_coef[entry]);
  endtask

  // every loaded word back to back, each frame shifting out the result of the one before
  task automatic check_calibration_kept(string label);
    logic [63:0] expected_word [int];
    int read_index [$];
    logic [63:0] coef;
    logic [31:0] value;
    foreach (loaded_index[i]) expected_word[loaded_index[i]] = loaded_coef[i];
    foreach (expected_word[key]) begin
      read_index.push_back(key);
      queue_frame(OP_READ_CAL, 13'(key), 64'd0);
      queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
      queue_frame(OP_READ_REG, REG_RDATA_HI, 64'd0);
    end
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    foreach (read_index[i]) begin
      coef = {ring_result[3 * i + 3][31:0], ring_result[3 * i + 2][31:0]};
      expect_equal($sformatf("%s: calibration word 0x%0h read back", label, read_index[i]), coef, expected_word[read_index[i]]);
    end
    reg_read(REG_STATUS, value);
    expect_equal({label, ": STATUS after the read-back"}, value, 32'h4);
    $display("%s: %0d calibration words read back", label, read_index.size());
  endtask

  task automatic check_restarts(string label, realtime restart_time [$], int restart_mask [$]);
    int checked;
    checked = 0;
    foreach (restart_time[n]) begin
      realtime limit;
      bit seen [4];
      limit = restart_time[n] + 8.0 * 2.0 * ro_half - 1.0;
      for (int k = 0; k < 4; k++) seen[k] = 1'b0;
      foreach (accepted_time[i])
        if (accepted_time[i] >= restart_time[n] && accepted_time[i] <= limit) seen[accepted_port[i]] = 1'b1;
      for (int k = 0; k < 4; k++) begin
        if (restart_mask[n][k]) checked++;
        assert (!restart_mask[n][k] || seen[k])
        else fail($sformatf("%s: hit port %0d took nothing within 8 of its cycles after it restarted at %0.1f ns",
                            label, k, restart_time[n]));
      end
    end
    $display("%s: %0d port restarts checked for a word taken within 8 cycles", label, checked);
  endtask

  // WORKLOAD
  // Every port is saturated with order-free clusters, first of one to four hits, which the core
  // takes at its full rate, then of single hits, which saturate the serializer.
  task automatic test_workload();
    int weight [4];
    int phase_two;
    logic [63:0] none [$];
    weight = '{1, 1, 1, 1};
    start_run(20.0, 2_000_000.0);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++) begin
        add_site(32 * k + 4 + 10 * i, 10);
        add_site(32 * k + 4 + 10 * i, 80);
      end
    configure(150, 12000, 4);
    set_ctrl(CTRL_CORE_CLK_EN);
    make_clusters(3600, 1, 4, 1, 4, weight, 30, 4);
    phase_two = hit_word_of.size();
    make_clusters(3000, 1, 1, 1, 4, weight, 30, 4);
    wait (accepted_total >= 1500);
    measure_hit_rate();
    wait (max_accepted_id >= phase_two);
    #(4000.0);
    measure_event_rate(4000);
    wait_quiet("workload");
    model_segment(1);
    compare_records_now("workload", 0, none);
    if (model.evictions != 0) fail("workload: the stimulus is not order-free, the model evicted");
    check_counters("workload");
  endtask

  // UNEQUAL PORT LOADS
  // Port 0 carries 40% of the clusters and every port is saturated. The merge must keep the ports
  // level in time, so no hit is late.
  task automatic test_unequal();
    int weight [4];
    logic [63:0] none [$];
    weight = '{4, 2, 2, 2};
    start_run(20.0, 2_000_000.0);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 3; i++) add_site(32 * k + 4 + 10 * i, k == 0 ? 30 : 10);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) add_site(4 + 10 * i, 90);
    configure(0, 65535, 4);
    set_ctrl(CTRL_CORE_CLK_EN);
    make_clusters(2400, 1, 4, 1, 4, weight, 30, 4);
    wait_quiet("unequal");
    model_segment(1);
    $display("unequal: %0d %0d %0d %0d hits taken at the ports", port_accepts[0], port_accepts[1], port_accepts[2], port_accepts[3]);
    compare_records_now("unequal", 0, none);
    check_counters("unequal");
  endtask

  // CLOCK STOPS
  // A stopped clk_ro longer than the idle time lets the core flush, so such stops start a new
  // segment of the model. Shorter stops stay well inside the idle time.
  task automatic test_clock_stops(int which);
    string label;
    logic [63:0] none [$];
    int boundary [$];
    realtime restart_time [$];
    int restart_mask [$];
    int stops;
    int inside_record;
    label = which == 0 ? "core_stop" : which == 1 ? "ro_stop" : "tx_stop";
    stops = 0;
    inside_record = 0;
    start_run(20.0, 3_000_000.0);
    add_small_sites();
    configure(0, 65535, 4);
    set_ctrl(CTRL_CORE_CLK_EN);
    if (which == 2) evt_load = 70;
    start_feeder(25);
    #(2000.0);
    for (int n = 0; n < 110; n++) begin
      #(real'(pick_timing(150, 900)));
      if (which == 1) begin
        bit long_stop;
        int mask;
        realtime duration;
        long_stop = (n % 10 == 9);
        duration = long_stop ? real'(pick_timing(5000, 8000)) : real'(pick_timing(2, 30)) * 2.0 * ro_half;
        mask = 0;
        for (int k = 0; k < 4; k++) begin
          force_until[k] = 1 << 30;
          if (presented[k] >= 0 || may_offer(k)) mask |= 1 << k;
        end
        if (long_stop) boundary.push_back(accepted_ids.size());
        stop_clock(1, duration);
        restart_time.push_back($realtime);
        restart_mask.push_back(mask);
        #(9.0 * 2.0 * ro_half);
        for (int k = 0; k < 4; k++) force_until[k] = 0;
      end else if (which == 2) begin
        if (have_first) inside_record++;
        stop_clock(2, real'(pick_timing(1, 300)) * 2.0 * tx_half);
        if (n % 11 == 5) check_calibration_word(label, pick_timing(0, loaded_index.size() - 1));
      end else begin
        stop_clock(0, real'(pick_timing(1, 200)) * 2.0 * core_half);
      end
      stops++;
    end
    feeding = 1'b0;
    wait_quiet(label);
    foreach (boundary[i]) model_segment(1, boundary[i]);
    model_segment(1);
    $display("%s: %0d stops and restarts", label, stops);
    if (which == 2) $display("%s: %0d stops between the two words of a record", label, inside_record);
    compare_records_now(label, 0, none);
    if (model.evictions != 0) fail({label, ": the stimulus is not order-free, the model evicted"});
    check_counters(label);
    if (which == 1) check_restarts(label, restart_time, restart_mask);
  endtask

  // a pixel outside every site
  localparam int SPARE_COLUMN = 60;
  localparam int SPARE_ROW = 40;

  // With clk_ro stopped, each port is given the first hit of its queue, and the mask shows the ports
  // that hold one.
  task automatic offer_everywhere(output int mask);
    mask = 0;
    lockstep_slack = -1;
    for (int k = 0; k < 4; k++) begin
      force_until[k] = 1 << 30;
      if (presented[k] < 0) offer_hit(k);
      if (presented[k] >= 0) mask |= 1 << k;
    end
    lockstep_slack = 32;
  endtask

  // PORT WINDOWS
  // A port is closed from the moment its reset asserts. A transfer at an edge just after that
  // moment is undefined, so edges within the margin are not judged.
  localparam realtime ASSERT_MARGIN = 0.5;

  // After the core bit clears, its reset synchronizer and the two flops after it show the request
  // fall at the fourth clk_core edge, the request is released then or one edge later, and the gate
  // follows one cycle after that. The hit FIFOs discard at the fourth gated edge, the ninth or
  // tenth clk_core edge. The ports are ready again at the third clk_ro edge after the discard and
  // take a hit at the fourth.
  localparam int CORE_DISCARD_FIRST = 9;
  localparam int CORE_DISCARD_LAST = 10;

  // A bit set and cleared while clk_core is stopped leaves the whole sequence to run after the
  // restart, so it takes one edge more. The two flops show the request at the second clk_core
  // edge, the gate closes at the third, the request asserts at the fifth and is released at the
  // sixth, and the gate reopens at the seventh. The hit FIFOs discard at the eleventh edge.
  localparam int CORE_PULSE_DISCARD = 11;

  // After a chip reset the first core access opens the gate about three clk_core cycles after its
  // strobe, and the discard follows four gated edges later. Ten edges bound both.
  localparam int CHIP_DISCARD_LAST = 10;

  // The event FIFO discards at the fifth clk_tx edge after the tx bit clears. The core sees the
  // discard end through its own synchronizer before its next record crosses the event FIFO, so the
  // first word is allowed 16 serializer cycles after that edge.
  localparam int TX_DISCARD_EDGES = 5;
  localparam int TX_FIRST_WORD_CYCLES = 16;

  // a chip reset keeps the tx domain in reset for two clk_tx edges, the serializer for two more
  localparam int CHIP_TX_EDGES = 4;

  function automatic realtime core_closed_until(realtime cleared);
    return ro_edge(core_edge(cleared, CORE_DISCARD_FIRST), 3);
  endfunction

  function automatic realtime core_open_by(realtime cleared);
    return ro_edge(core_edge(cleared, CORE_DISCARD_LAST), 4);
  endfunction

  function automatic void expect_ports_closed(string label);
    if (ready_bits() !== 4'd0) fail($sformatf("%s: hit ports ready %b in reset", label, ready_bits()));
  endfunction

  function automatic void expect_serializer_closed(string label);
    if (evt_valid !== 1'b0) fail($sformatf("%s: evt_valid is %b in reset", label, evt_valid));
  endfunction

  function automatic int offering_mask();
    int mask;
    mask = 0;
    for (int k = 0; k < 4; k++) if (presented[k] >= 0) mask |= 1 << k;
    return mask;
  endfunction

  // SOFT RESETS
  // Each domain's soft reset alone in mid-traffic, with every hit port offering a word through the
  // reset, so a word waits in the first cycle after it.
  task automatic test_soft_reset();
    logic [31:0] value;
    logic [63:0] none [$];
    logic [63:0] optional [$];
    realtime set_time;
    realtime clear_time;
    realtime restart_time;
    int boundary;
    int records_before;
    int mask;
    int spare;
    logic [63:0] spare_coef;
    start_run(20.0, 3_000_000.0);
    add_small_sites();
    configure(100, 20000, 4);
    set_ctrl(CTRL_CORE_CLK_EN);

    // RO: the written words are kept and delivered. The bit is set while the ports are idle, and
    // the ports offer words from then on, through the reset and its end.
    start_feeder(25);
    #(3000.0);
    ports_open = 1'b0;
    wait_presented_none();
    set_ctrl(ctrl_shadow | CTRL_RST_RO);
    set_time = strobe_time;
    #(50.0);
    boundary = accepted_ids.size();
    for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;
    ports_open = 1'b1;
    #(2000.0);
    mask = offering_mask();
    set_ctrl(ctrl_shadow & ~CTRL_RST_RO);
    clear_time = strobe_time;
    #(500.0);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    #(2500.0);
    feeding = 1'b0;
    wait_quiet("ro reset");
    // closed from the strobe, ready at the second clk_ro edge after the bit clears
    check_no_accepts("ro reset", set_time, ro_edge(clear_time, 2));
    check_ports_open_by("ro reset", ro_edge(clear_time, 2), ro_edge(clear_time, 3), mask);
    model_segment(1, boundary);
    model_segment(1);
    compare_records_now("ro reset", 0, none);
    check_counters("ro reset");

    // TX: the event FIFO's records are discarded and a started record is cut. The bit is set
    // while evt_ready is low, and evt_ready is high again before the bit clears.
    start_feeder(25);
    #(3000.0);
    evt_load = 0;
    #(200.0);
    cut_allowed = 1'b1;
    set_ctrl(ctrl_shadow | CTRL_RST_TX);
    set_time = strobe_time;
    evt_load = 100;
    set_ctrl(ctrl_shadow & ~CTRL_RST_TX);
    clear_time = strobe_time;

    // the receiver sees the cut record when the first word of the next one follows its first word
    #(2000.0);
    cut_allowed = 1'b0;
    #(1000.0);
    feeding = 1'b0;
    wait_quiet("tx reset");
    check_no_words("tx reset", set_time, tx_edge(clear_time, TX_DISCARD_EDGES));
    check_word_by("tx reset", tx_edge(clear_time, TX_DISCARD_EDGES), tx_edge(clear_time, TX_DISCARD_EDGES + TX_FIRST_WORD_CYCLES));
    model_segment(1);
    compare_records_now("tx reset", EVENT_FIFO_DEPTH + 4, none);
    check_counters("tx reset");

    // CORE: the hit FIFO's words are discarded, the core registers are kept, and a ring access
    // waits while the gate is held closed
    start_feeder(25);
    #(3000.0);
    for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;
    set_ctrl(ctrl_shadow | CTRL_RST_CORE);
    set_time = strobe_time;
    queue_frame(OP_READ_CORE, CORE_E_LOW, 64'd0);
    ring_send();
    queue_frame(OP_WRITE_CORE, CORE_E_HIGH, 64'h0777);
    ring_send();
    reg_read(REG_STATUS, value);
    expect_equal("core reset: STATUS with an access waiting and one dropped", value, 32'h3);
    expect_ports_closed("core reset");
    mask = offering_mask();
    set_ctrl(ctrl_shadow & ~CTRL_RST_CORE);
    clear_time = strobe_time;
    reg_read(REG_STATUS, value);
    expect_equal("core reset: STATUS after the reset", value, 32'h6);
    reg_read(REG_RDATA_LO, value);
    expect_equal("core reset: E_LOW kept", value, model.e_low);
    core_read(CORE_E_HIGH, value);
    expect_equal("core reset: E_HIGH kept, the dropped write", value, model.e_high);
    reg_write(REG_STATUS, 32'd0);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    boundary = first_accept_after(clear_time);
    model_segment(1, boundary);
    optional = model.records;
    model.clear();
    reorder.clear();
    #(3000.0);
    feeding = 1'b0;
    wait_quiet("core reset");
    check_no_accepts("core reset", set_time, core_closed_until(clear_time));
    check_ports_open_by("core reset", core_closed_until(clear_time), core_open_by(clear_time), mask);
    model_segment(1);
    compare_records_now("core reset", 0, optional);
    check_counters("core reset");

    // CFG: the register file is cleared, CTRL and the thresholds are kept, other ops are ignored
    start_feeder(25);
    #(2000.0);
    queue_frame(OP_WRITE_CORE, CORE_E_HIGH, 64'(model.e_high));
    queue_strobe_again();
    ring_send();
    core_read(CORE_E_HIGH, value);
    expect_equal("cfg reset: E_HIGH", value, model.e_high);
    reg_read(REG_STATUS, value);
    expect_equal("cfg reset: STATUS with overrun and read data", value, 32'h6);
    records_before = received.size();
    set_ctrl(ctrl_shadow | CTRL_RST_CFG);
    set_time = strobe_time;
    queue_frame(OP_READ_REG, REG_ID, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    if (ring_result[1] !== {OP_READ_REG, REG_ID, 64'd0}) fail($sformatf("cfg reset: READ_REG was executed in reset: %h", ring_result[1]));
    queue_frame(OP_WRITE_CORE, CORE_E_LOW, 64'h1234);
    ring_send();
    set_ctrl(ctrl_shadow & ~CTRL_RST_CFG);
    clear_time = strobe_time;
    if (received.size() == records_before) fail("cfg reset: no record came out while the ring was in reset");
    reg_read(REG_STATUS, value);
    expect_equal("cfg reset: STATUS after the reset", value, 0);
    reg_read(REG_RDATA_LO, value);
    expect_equal("cfg reset: RDATA_LO after the reset", value, 0);
    reg_read(REG_RDATA_HI, value);
    expect_equal("cfg reset: RDATA_HI after the reset", value, 0);
    reg_read(REG_ID, value);
    expect_equal("cfg reset: ID", value, ID_VALUE);
    reg_read(REG_CTRL, value);
    expect_equal("cfg reset: CTRL kept", value, ctrl_shadow);
    core_read(CORE_E_LOW, value);
    expect_equal("cfg reset: E_LOW, written in reset", value, model.e_low);
    #(2000.0);
    feeding = 1'b0;
    wait_quiet("cfg reset");
    model_segment(1);
    compare_records_now("cfg reset", 0, none);
    check_counters("cfg reset");

    // CORE, CALIBRATION: clk_tx is stopped under traffic until the bank pipeline is held, so that a
    // calibration write waits there when the core reset comes and must run after it. The spare
    // pixel carries no hit. No word is reloaded after the reset.
    load_pixel(SPARE_COLUMN, SPARE_ROW, make_coef(25, 200, -300, 8));
    spare = loaded_index.size() - 1;
    spare_coef = make_coef(-40, 320, 700, 12);
    start_feeder(25);
    #(3000.0);
    tx_running = 1'b0;
    #(3000.0);
    cal_write(loaded_index[spare], spare_coef);
    loaded_coef[spare] = spare_coef;
    model.set_calibration(loaded_index[spare], spare_coef);
    reg_read(REG_STATUS, value);
    expect_equal("core reset, calibration: STATUS with a write waiting at the held pipeline", value, 32'h1);
    feeding = 1'b0;
    set_ctrl(ctrl_shadow | CTRL_RST_CORE);
    set_ctrl(ctrl_shadow & ~CTRL_RST_CORE);
    clear_time = strobe_time;
    tx_running = 1'b1;
    reg_read(REG_STATUS, value);
    expect_equal("core reset, calibration: STATUS after the reset", value, 32'h0);
    boundary = first_accept_after(clear_time);
    model_segment(1, boundary);
    optional = model.records;
    model.clear();
    reorder.clear();
    check_calibration_kept("core reset, calibration");

    // traffic again on the calibration loaded before the reset
    wait_taken();
    model_segment(1);
    start_feeder(25);
    #(3000.0);
    feeding = 1'b0;
    wait_quiet("core reset, calibration");
    model_segment(1);
    compare_records_now("core reset, calibration", 0, optional);
    check_counters("core reset, calibration");

    // CORE, SHUTTER CLOSED: the frame ends and clk_ro stops with the ports ready, the core reset
    // runs and ends, and clk_ro restarts with the next frame offered at every port
    start_feeder(25);
    #(3000.0);
    feeding = 1'b0;
    wait_taken();
    #(100.0);
    if (ready_bits() !== 4'hf) fail($sformatf("core reset, shutter closed: hit ports ready %b when clk_ro stopped", ready_bits()));
    ro_running = 1'b0;
    wait_quiet("core reset, shutter closed");
    model_segment(1);
    compare_records_now("core reset, shutter closed, last frame", 0, none);
    set_ctrl(ctrl_shadow | CTRL_RST_CORE);
    set_ctrl(ctrl_shadow & ~CTRL_RST_CORE);
    model.clear();
    reorder.clear();

    // new frame, at least 200 ns after the release strobe
    start_feeder(25);
    #(300.0);
    offer_everywhere(mask);
    expect_equal("core reset, shutter closed: ports offering a hit of the new frame", mask, 15);
    restart_time = $realtime;
    ro_running = 1'b1;
    #(9.0 * 2.0 * ro_half);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    #(3000.0);
    feeding = 1'b0;
    wait_quiet("core reset, shutter closed");
    model_segment(1);
    compare_records_now("core reset, shutter closed", 0, none);
    check_counters("core reset, shutter closed");
    // the first clk_ro edge can fall at the restart instant itself
    check_ports_accept_after("core reset, shutter closed", restart_time - 1.0, mask);

    // CORE, SHUTTER OPENED EARLY: clk_ro restarts while the core is still in reset. The ports stay
    // closed until the core has left reset and discarded, and then open as with clk_ro running.
    wait_taken();
    ro_running = 1'b0;
    set_ctrl(ctrl_shadow | CTRL_RST_CORE);
    set_time = strobe_time;
    expect_ports_closed("core reset, shutter opened early, clk_ro stopped");
    start_feeder(25);
    #(300.0);
    offer_everywhere(mask);
    ro_running = 1'b1;
    #(1000.0);
    set_ctrl(ctrl_shadow & ~CTRL_RST_CORE);
    clear_time = strobe_time;
    segment_first = first_accept_after(clear_time);
    model.clear();
    reorder.clear();
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    #(3000.0);
    feeding = 1'b0;
    wait_quiet("core reset, shutter opened early");
    check_no_accepts("core reset, shutter opened early", set_time, core_closed_until(clear_time));
    check_ports_open_by("core reset, shutter opened early", core_closed_until(clear_time), core_open_by(clear_time), mask);
    model_segment(1);
    compare_records_now("core reset, shutter opened early", 0, none);
    check_counters("core reset, shutter opened early");
  endtask

  // WAKE-UP ONE CORE EDGE AT A TIME
  // clk_core is stopped low through a chip reset, and core_clk_en is set before it returns. The
  // ungated reset synchronizer, the enable synchronizer and the gate enable flop take five rising
  // edges, the core's reset synchronizer and the hit FIFOs' first discard four gated ones, so the
  // hit ports open after the ninth rising edge. Nothing moves at a falling edge.
  localparam int WAKE_EDGES = 9;

  function automatic logic [3:0] ready_bits();
    return {hit_ready[3], hit_ready[2], hit_ready[1], hit_ready[0]};
  endfunction

  task automatic step_core();
    core_steps = 1;
    wait (core_steps == 0);
  endtask

  task automatic check_stepped_wakeup();
    logic [3:0] after_rise;
    logic [3:0] after_fall;
    int opened;
    core_steps = 0;
    #(4.0 * core_half);
    if (clk_core) step_core();
    rst_n = 1'b0;
    #(400.0);
    rst_n = 1'b1;
    ctrl_shadow = 32'd0;
    #(200.0);
    set_ctrl(CTRL_CORE_CLK_EN);
    #(200.0);
    if (ready_bits() !== 4'd0) fail($sformatf("wake-up: hit ports ready %b before clk_core returned", ready_bits()));
    opened = 0;
    after_fall = 4'd0;
    for (int n = 1; n <= 2 * WAKE_EDGES && opened == 0; n++) begin
      step_core();
      #(16.0 * ro_half);
      after_rise = ready_bits();
      step_core();
      #(16.0 * ro_half);
      after_fall = ready_bits();
      if (after_fall !== after_rise)
        fail($sformatf("wake-up: hit ports ready went from %b to %b at the falling clk_core edge after rising edge %0d",
                       after_rise, after_fall, n));
      if (after_rise !== 4'd0 || after_fall !== 4'd0) opened = n;
    end
    $display("wake-up: the hit ports opened after rising clk_core edge %0d, %0d expected", opened, WAKE_EDGES);
    expect_equal("wake-up: rising clk_core edges until the hit ports open", opened, WAKE_EDGES);
    if (after_fall !== 4'hf) fail($sformatf("wake-up: hit ports ready %b, not all four opened", after_fall));
    core_steps = -1;
  endtask

  // TEST MODE
  // Every synchronized reset is rst_n itself. The ring shifts from its first edge after rst_n rises,
  // and a hit port whose clk_ro returns after the core's first discard opens at its third edge, two
  // for the write side's own synchronizers and one more after the discard request is seen to fall.
  localparam int TEST_MODE_RO_EDGES = 3;

  task automatic check_test_mode_reset();
    int opened;
    test_mode = 1'b1;
    #(200.0);
    ro_running = 1'b0;
    #(4.0 * ro_half);
    rst_n = 1'b0;
    #(400.0);
    @(posedge clk_cfg);
    #(1.0);
    rst_n = 1'b1;
    ctrl_shadow = 32'd0;
    queue_frame(OP_READ_REG, REG_ID, 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    if (ring_result[0] !== 80'd0) fail($sformatf("test mode: the ring segment held %h after the chip reset", ring_result[0]));
    if (ring_result[1] !== {OP_READ_REG, REG_ID, 32'd0, ID_VALUE})
      fail($sformatf("test mode: a READ_REG of ID sent from the first clk_cfg edge after rst_n rose came back as %h", ring_result[1]));
    else $display("test mode: the ring took a frame from its first clk_cfg edge after rst_n rose");
    if (ready_bits() !== 4'd0) fail($sformatf("test mode: hit ports ready %b before clk_ro returned", ready_bits()));
    ro_running = 1'b1;
    opened = 0;
    for (int n = 1; n <= 4 * TEST_MODE_RO_EDGES && opened == 0; n++) begin
      @(posedge clk_ro);
      #(1.0);
      if (ready_bits() !== 4'd0) opened = n;
    end
    $display("test mode: the hit ports opened at clk_ro edge %0d after it returned, %0d expected", opened, TEST_MODE_RO_EDGES);
    expect_equal("test mode: clk_ro edges until the hit ports open", opened, TEST_MODE_RO_EDGES);
    if (ready_bits() !== 4'hf) fail($sformatf("test mode: hit ports ready %b, not all four opened", ready_bits()));
    test_mode = 1'b0;
    #(500.0);
  endtask

  // CHIP RESET
  // rst_n falls at a random point while single-hit clusters flow, with the ports offering through
  // it. Afterwards the registers hold their reset values and the run goes on with them.
  task automatic test_chip_reset();
    logic [31:0] value;
    logic [63:0] optional [$];
    int weight [4];
    int singles;
    int boundary;
    int mask;
    realtime low_time;
    realtime high_time;
    realtime access_time;
    weight = '{1, 1, 1, 1};
    start_run(20.0, 3_000_000.0);
    add_small_sites();
    configure(100, 20000, 6);
    set_ctrl(CTRL_CORE_CLK_EN);
    feed_window = 6;
    start_feeder(25);
    #(4000.0);
    feeding = 1'b0;
    singles = hit_word_of.size();
    make_clusters(200, 1, 1, 6, 10, weight, 30, 32);
    wait (max_accepted_id >= singles + 20);
    for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;

    // the segment holds a read result when the reset comes
    queue_frame(OP_READ_REG, REG_ID, 64'd0);
    ring_send();
    #(real'(pick_timing(0, 13)) + 0.37);
    low_time = $realtime;
    rst_n = 1'b0;
    cut_allowed = 1'b1;
    #(1.0);
    expect_ports_closed("chip reset");
    expect_serializer_closed("chip reset");
    #(real'(pick_timing(150, 450)));
    high_time = $realtime;
    rst_n = 1'b1;
    if (have_first) cut_records++;
    have_first = 1'b0;
    #(100.0);
    cut_allowed = 1'b0;
    boundary = first_accept_after(low_time);
    model_segment(1, boundary);
    optional = model.records;
    model.clear();
    reorder.clear();
    model.e_low = 0;
    model.e_high = 65535;
    model.window = 32;
    ctrl_shadow = 32'd0;

    // reset values
    reg_read(REG_CTRL, value);
    expect_equal("chip reset: CTRL", value, 0);
    if (ring_result[0] !== 80'd0) fail($sformatf("chip reset: the ring segment held %h after the reset", ring_result[0]));
    reg_read(REG_STATUS, value);
    expect_equal("chip reset: STATUS", value, 0);
    reg_read(REG_ID, value);
    expect_equal("chip reset: ID", value, ID_VALUE);
    expect_ports_closed("chip reset, gate closed");
    mask = offering_mask();
    core_read(CORE_E_LOW, value);
    expect_equal("chip reset: E_LOW", value, 0);
    access_time = ring_result_time[0];
    core_read(CORE_E_HIGH, value);
    expect_equal("chip reset: E_HIGH", value, 65535);
    core_read(CORE_WINDOW, value);
    expect_equal("chip reset: CLUSTER_WINDOW", value, 32);
    foreach (loaded_index[i]) cal_write(loaded_index[i], loaded_coef[i]);
    set_ctrl(CTRL_CORE_CLK_EN);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    // the reset value of CLUSTER_WINDOW keeps entries open longer, so clusters come further apart
    feed_window = 32;
    feed_gap_low = 6;
    feed_gap_high = 10;
    start_feeder(25);
    #(4000.0);
    feeding = 1'b0;
    wait_quiet("chip reset");

    // the gate stays closed until the first core access, and the hit ports refuse hits until the
    // core has left reset and discarded
    check_no_accepts("chip reset", low_time + ASSERT_MARGIN, ro_edge(access_time, 3));
    check_ports_open_by("chip reset", ro_edge(access_time, 3), ro_edge(core_edge(access_time, CHIP_DISCARD_LAST), 4), mask);
    check_no_words("chip reset", low_time + ASSERT_MARGIN, tx_edge(high_time, CHIP_TX_EDGES));
    model_segment(1);
    compare_records_now("chip reset", 0, optional);
    check_counters("chip reset", 1'b1, 1000);
    check_stepped_wakeup();
    check_test_mode_reset();
  endtask

  // PORT RESETS
  // Every reset behind a port alone, in mid-traffic with the port's clock running, with the clock
  // stopped when the reset asserts and restarted while it lasts, and with the clock stopped until
  // the reset is over. The core reset also asserts with clk_core stopped, and is set and cleared
  // with clk_core stopped throughout. The ports offer words all the while.
  localparam int CLOCK_RUNS = 0;
  localparam int RESTART_DURING = 1;
  localparam int RESTART_AFTER = 2;
  localparam int CORE_STOPPED = 3;
  localparam int CORE_PULSE_STOPPED = 4;

  function automatic string mode_text(int mode);
    if (mode == CLOCK_RUNS) return "clock running";
    if (mode == RESTART_DURING) return "clock restarted in reset";
    if (mode == CORE_STOPPED) return "clk_core stopped";
    if (mode == CORE_PULSE_STOPPED) return "bit pulsed with clk_core stopped";
    return "clock restarted after reset";
  endfunction

  task automatic hit_port_reset(logic [31:0] reset_bit, int mode);
    string label;
    logic [63:0] optional [$];
    realtime set_time;
    realtime clear_time;
    realtime restart_time;
    realtime closed_until;
    realtime open_by;
    realtime stop_edge;
    int boundary;
    int first_held;
    int mask;
    bit core;
    core = reset_bit == CTRL_RST_CORE;
    label = {core ? "core reset, " : "ro reset, ", mode_text(mode)};
    start_feeder(25);
    #(3000.0);
    if (mode != CORE_PULSE_STOPPED) for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;
    if (mode == RESTART_DURING || mode == RESTART_AFTER) ro_running = 1'b0;

    // The ports offer at every edge only from 50 to 70 ns before the strobe, when clk_core stops,
    // so the hit FIFOs still have room at the strobe and hold hits that the core cannot have read.
    if (mode == CORE_PULSE_STOPPED) begin
      fork
        begin
          #(80.0 * 2.0 * cfg_half - 40.0);
          core_running = 1'b0;
          stop_edge = core_edge_time[$];
          for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;
        end
      join_none
    end

    // clk_core stops half a ring cycle before the strobe, so the hit FIFOs still have room
    if (mode == CORE_STOPPED) begin
      fork
        begin
          wait (cfg_stb === 1'b1);
          core_running = 1'b0;
        end
      join_none
    end
    set_ctrl(ctrl_shadow | reset_bit);
    set_time = strobe_time;
    expect_ports_closed({label, ", bit set"});
    if (mode == RESTART_DURING) begin
      #(400.13);
      ro_running = 1'b1;
    end
    #(600.0);
    mask = offering_mask();
    expect_ports_closed({label, ", bit about to clear"});
    if (mode == CORE_PULSE_STOPPED) begin
      offer_everywhere(mask);
      expect_equal({label, ": ports offering a hit"}, mask, 15);
      fork
        begin
          wait (cfg_stb === 1'b1);
          expect_ports_closed({label, ", just before the clear strobe"});
        end
      join_none
    end else begin
      core_running = 1'b1;
    end
    set_ctrl(ctrl_shadow & ~reset_bit);
    clear_time = strobe_time;

    // the pulse is held until clk_core returns, and the sequence counts from the restart
    if (mode == CORE_PULSE_STOPPED) begin
      expect_ports_closed({label, ", bit cleared"});
      #(400.0);
      expect_ports_closed({label, ", clk_core still stopped"});
      if (core_edge_time[$] != stop_edge) fail({label, ": clk_core ran while stopped"});
      restart_time = $realtime - 0.001;
      core_running = 1'b1;
    end

    // with clk_ro stopped the port stays closed, and the edges count from the restart
    if (mode == RESTART_AFTER) begin
      #(400.13);
      expect_ports_closed({label, ", clk_ro still stopped"});
      offer_everywhere(mask);
      restart_time = $realtime - 0.001;
      ro_running = 1'b1;
    end
    #(1000.0);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    #(2000.0);
    feeding = 1'b0;
    wait_quiet(label);

    // windows
    if (mode == RESTART_AFTER) begin
      closed_until = ro_edge(restart_time, 2);
      open_by = ro_edge(restart_time, core ? 4 : 3);
    end else if (mode == CORE_PULSE_STOPPED) begin
      closed_until = ro_edge(core_edge(restart_time, CORE_PULSE_DISCARD), 3);
      open_by = ro_edge(core_edge(restart_time, CORE_PULSE_DISCARD), 4);
    end else if (core) begin
      closed_until = core_closed_until(clear_time);
      open_by = core_open_by(clear_time);
    end else begin
      closed_until = ro_edge(clear_time, 2);
      open_by = ro_edge(clear_time, 3);
    end
    check_no_accepts(label, set_time + ASSERT_MARGIN, closed_until);
    check_ports_open_by(label, closed_until, open_by, mask);

    // Hits taken before the ro reset are delivered, those before the core reset can be lost. Hits
    // taken after the last clk_core edge before the stop were still in the FIFOs and must be
    // dropped, so they are modeled neither way.
    boundary = first_accept_after(set_time);
    first_held = boundary;
    if (mode == CORE_PULSE_STOPPED) begin
      first_held = first_accept_after(stop_edge);
      boundary = first_accept_after(set_time + ASSERT_MARGIN);
      $display("%s: %0d hits held in the FIFOs at the strobe", label, boundary - first_held);
      if (boundary == first_held) fail({label, ": no hit waited in the FIFOs at the strobe"});
    end
    model_segment(1, first_held);
    optional.delete();
    if (core) begin
      optional = model.records;
      model.clear();
      reorder.clear();
    end
    segment_first = boundary;
    model_segment(1);
    compare_records_now(label, 0, optional);
    check_counters(label);
  endtask

  task automatic serializer_reset(int mode);
    string label;
    logic [63:0] none [$];
    realtime set_time;
    realtime clear_time;
    realtime anchor;
    label = {"tx reset, ", mode_text(mode)};
    start_feeder(25);
    #(3000.0);

    // The receiver holds evt_ready low until the event FIFO is full, so a word waits at the port
    // when the bit is set. With clk_tx running, evt_ready rises about 100 ns before the strobe and
    // the words flow through it.
    cut_allowed = 1'b1;
    evt_load = 0;
    #(300.0);
    for (int n = 0; n < 100 && evt_valid !== 1'b1; n++) #(50.0);
    if (mode == CLOCK_RUNS) begin
      fork
        begin
          #(80.0 * 2.0 * cfg_half - 100.0);
          evt_load = 100;
        end
      join_none
    end else begin
      if (evt_valid !== 1'b1) fail({label, ": no word waiting at the serializer port"});
      tx_running = 1'b0;
      evt_load = 100;
    end
    set_ctrl(ctrl_shadow | CTRL_RST_TX);
    set_time = strobe_time;
    expect_serializer_closed({label, ", bit set"});
    if (mode == RESTART_DURING) begin
      #(400.37);
      tx_running = 1'b1;
    end
    #(600.0);
    expect_serializer_closed({label, ", bit about to clear"});
    set_ctrl(ctrl_shadow & ~CTRL_RST_TX);
    clear_time = strobe_time;
    anchor = clear_time;
    if (mode == RESTART_AFTER) begin
      #(400.37);
      expect_serializer_closed({label, ", clk_tx still stopped"});
      anchor = $realtime - 0.001;
      tx_running = 1'b1;
    end

    // the receiver sees the cut record when the first word of the next one follows its first word
    #(1000.0);
    cut_allowed = 1'b0;
    #(2000.0);
    feeding = 1'b0;
    wait_quiet(label);
    check_no_words(label, set_time + ASSERT_MARGIN, tx_edge(anchor, TX_DISCARD_EDGES));
    check_word_by(label, tx_edge(anchor, TX_DISCARD_EDGES), tx_edge(anchor, TX_DISCARD_EDGES + TX_FIRST_WORD_CYCLES));
    model_segment(1);
    compare_records_now(label, EVENT_FIFO_DEPTH + 4, none);
    check_counters(label);
  endtask

  // Both port clocks stop before rst_n falls. The run continues on the registers' reset values, as
  // the chip reset run does.
  task automatic chip_port_reset(int mode);
    string label;
    logic [31:0] value;
    logic [63:0] optional [$];
    realtime low_time;
    realtime high_time;
    realtime access_time;
    realtime restart_time;
    realtime closed_until;
    realtime open_by;
    realtime tx_closed_until;
    int boundary;
    int mask;
    label = {"chip reset, ", mode_text(mode)};
    start_feeder(25);
    #(3000.0);
    for (int k = 0; k < 4; k++) force_until[k] = 1 << 30;
    ro_running = 1'b0;
    tx_running = 1'b0;
    #(real'(pick_timing(0, 13)) + 0.37);
    low_time = $realtime;
    rst_n = 1'b0;
    cut_allowed = 1'b1;
    #(1.0);
    expect_ports_closed({label, ", rst_n low"});
    expect_serializer_closed({label, ", rst_n low"});
    if (mode == RESTART_DURING) begin
      #(200.13);
      ro_running = 1'b1;
      tx_running = 1'b1;
    end
    #(300.0);
    high_time = $realtime;
    rst_n = 1'b1;
    if (have_first) cut_records++;
    have_first = 1'b0;
    boundary = first_accept_after(low_time);
    model_segment(1, boundary);
    optional = model.records;
    model.clear();
    reorder.clear();
    model.e_low = 0;
    model.e_high = 65535;
    model.window = 32;
    ctrl_shadow = 32'd0;
    #(200.0);
    expect_ports_closed({label, ", gate closed"});
    if (mode == RESTART_AFTER) expect_serializer_closed({label, ", clk_tx still stopped"});
    mask = offering_mask();

    // the first core access opens the gate
    core_read(CORE_E_LOW, value);
    expect_equal({label, ": E_LOW"}, value, 0);
    access_time = ring_result_time[0];
    closed_until = ro_edge(access_time, 3);
    open_by = ro_edge(core_edge(access_time, CHIP_DISCARD_LAST), 4);
    tx_closed_until = tx_edge(high_time, CHIP_TX_EDGES);
    if (mode == RESTART_AFTER) begin
      expect_ports_closed({label, ", clk_ro still stopped"});
      offer_everywhere(mask);
      restart_time = $realtime - 0.001;
      ro_running = 1'b1;
      tx_running = 1'b1;
    end
    foreach (loaded_index[i]) cal_write(loaded_index[i], loaded_coef[i]);
    set_ctrl(CTRL_CORE_CLK_EN);
    for (int k = 0; k < 4; k++) force_until[k] = 0;
    #(1000.0);
    cut_allowed = 1'b0;
    #(3000.0);
    feeding = 1'b0;
    wait_quiet(label);

    // a port whose clock never ran in the reset takes a hit by the sixth edge of the restart
    if (mode == RESTART_AFTER) begin
      closed_until = ro_edge(restart_time, 2);
      open_by = ro_edge(restart_time, 6);
      tx_closed_until = tx_edge(restart_time, CHIP_TX_EDGES);
    end
    check_no_accepts(label, low_time, closed_until);
    check_ports_open_by(label, closed_until, open_by, mask);
    check_no_words(label, low_time, tx_closed_until);
    model_segment(1);
    compare_records_now(label, 0, optional);
    check_counters(label, 1'b1, 1000);
  endtask

  task automatic test_port_reset();
    start_run(20.0, 3_000_000.0);
    add_small_sites();
    configure(100, 20000, 4);
    set_ctrl(CTRL_CORE_CLK_EN);
    /* verilator unroll_disable */
    for (int mode = CLOCK_RUNS; mode <= RESTART_AFTER; mode++) begin
      hit_port_reset(CTRL_RST_RO, mode);
      hit_port_reset(CTRL_RST_CORE, mode);
      serializer_reset(mode);
    end
    hit_port_reset(CTRL_RST_CORE, CORE_STOPPED);
    hit_port_reset(CTRL_RST_CORE, CORE_PULSE_STOPPED);

    // the reset value of CLUSTER_WINDOW keeps entries open longer, so clusters come further apart
    wait_taken();
    feed_window = 32;
    feed_gap_low = 6;
    feed_gap_high = 10;
    chip_port_reset(RESTART_DURING);
    chip_port_reset(RESTART_AFTER);
  endtask

  // RING
  // Runs at the ring's own 100 ns period.
  task automatic reg_read_many(input logic [12:0] address [$], output logic [31:0] value [$]);
    value.delete();
    foreach (address[i]) queue_frame(OP_READ_REG, address[i], 64'd0);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    foreach (address[i]) begin
      check_read_reg(address[i], ring_result[i + 1]);
      value.push_back(ring_result[i + 1][31:0]);
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] values [$];
    logic [12:0] addresses [$];
    logic [63:0] coef;
    logic [79:0] frame;
    logic [63:0] none [$];
    int index [$];
    logic [63:0] written [$];
    logic [63:0] expected_word [int];
    int read_index [$];
    start_run(100.0, 6_000_000.0);

    // REGISTERS AFTER RESET, and a cleared segment
    if (cfg_sdo !== 1'b0) fail("cfg_sdo is not 0 after the chip reset");
    addresses = '{REG_ID, REG_CTRL, REG_STATUS, REG_RDATA_LO, REG_RDATA_HI, 13'h05, 13'h1fff};
    reg_read_many(addresses, values);
    if (ring_result[0] !== 80'd0) fail($sformatf("the ring segment held %h after the chip reset", ring_result[0]));
    expect_equal("ID", values[0], ID_VALUE);
    expect_equal("CTRL after reset", values[1], 0);
    expect_equal("STATUS after reset", values[2], 0);
    expect_equal("RDATA_LO after reset", values[3], 0);
    expect_equal("RDATA_HI after reset", values[4], 0);
    expect_equal("unknown ring register 0x05", values[5], 0);
    expect_equal("unknown ring register 0x1fff", values[6], 0);

    // a frame other than a read leaves the ring unchanged, and writes to read-only or unknown
    // registers are ignored
    frame = {OP_WRITE_REG, 13'h1ff0, 64'ha5c3_0f96_5a3c_f069};
    queue_frame(frame[79:77], frame[76:64], frame[63:0]);
    queue_frame(OP_WRITE_REG, REG_ID, 64'd0);
    queue_frame(OP_WRITE_REG, REG_RDATA_LO, 64'hffffffff);
    queue_frame(OP_WRITE_REG, REG_RDATA_HI, 64'hffffffff);
    ring_send();
    if (ring_result[1] !== frame) fail($sformatf("ring: a write frame came back as %h, sent %h", ring_result[1], frame));
    addresses = '{REG_ID, REG_RDATA_LO, REG_RDATA_HI, 13'h1ff0};
    reg_read_many(addresses, values);
    expect_equal("ID after a write", values[0], ID_VALUE);
    expect_equal("RDATA_LO after a write", values[1], 0);
    expect_equal("RDATA_HI after a write", values[2], 0);
    expect_equal("unknown register after a write", values[3], 0);

    // CORE REGISTERS WITH THE GATE CLOSED
    core_read(CORE_E_LOW, value);
    expect_equal("E_LOW after reset", value, 0);
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH after reset", value, 65535);
    core_read(CORE_WINDOW, value);
    expect_equal("CLUSTER_WINDOW after reset", value, 32);
    core_read(CORE_HITS_IN, value);
    expect_equal("HITS_IN after reset", value, 0);
    core_write(CORE_E_LOW, 32'hffff1234);
    core_write(CORE_E_HIGH, 32'h0000abcd);
    core_write(CORE_WINDOW, 32'h00000055);
    core_write(13'h03, 32'h00000077);
    core_write(CORE_HITS_IN, 32'h00000077);
    core_read(CORE_E_LOW, value);
    expect_equal("E_LOW written", value, 32'h1234);
    reg_read(REG_RDATA_HI, value);
    expect_equal("RDATA_HI after a core register read", value, 0);
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH written", value, 32'habcd);
    core_read(CORE_WINDOW, value);
    expect_equal("CLUSTER_WINDOW written", value, 32'h55);
    core_read(13'h03, value);
    expect_equal("unknown core register 0x03", value, 0);
    core_read(CORE_HITS_IN, value);
    expect_equal("HITS_IN after a write to it", value, 0);
    core_read(13'h1fff, value);
    expect_equal("unknown core register 0x1fff", value, 0);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after a core read", value, 32'h4);

    // CALIBRATION LOAD AND READ-BACK WITH THE GATE CLOSED
    /* verilator unroll_disable */
    for (int bank = 0; bank < 8; bank++) begin
      index.push_back(bank * 1024 + (bank == 0 ? 0 : bank == 7 ? 1023 : pick(0, 1023)));
      written.push_back({stimulus_random(), stimulus_random()});
    end
    index.push_back(3 * 1024 + 17);
    written.push_back(64'hffff_ffff_ffff_ffff);
    index.push_back(index[2]);
    written.push_back(64'h0123_4567_89ab_cdef);
    foreach (index[i]) cal_write(index[i], written[i]);
    foreach (index[i]) expected_word[index[i]] = written[i];
    foreach (expected_word[key]) read_index.push_back(key);
    // reads back to back: each frame shifts out the result of the one before
    foreach (read_index[i]) begin
      queue_frame(OP_READ_CAL, 13'(read_index[i]), 64'd0);
      queue_frame(OP_READ_REG, REG_RDATA_LO, 64'd0);
      queue_frame(OP_READ_REG, REG_RDATA_HI, 64'd0);
    end
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    foreach (read_index[i]) begin
      coef = {ring_result[3 * i + 3][31:0], ring_result[3 * i + 2][31:0]};
      expect_equal($sformatf("calibration word 0x%0h", read_index[i]), coef, expected_word[read_index[i]]);
    end
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after a calibration read", value, 32'h4);
    cal_write(index[0], written[0]);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after a calibration write", value, 32'h0);

    // OVERRUN: the core clock is stopped, so the first access stays in flight
    core_running = 1'b0;
    core_write(CORE_E_LOW, 32'h0111);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS with an access in flight", value, 32'h1);
    core_write(CORE_E_HIGH, 32'h0222);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after an overrun", value, 32'h3);
    core_running = 1'b1;
    #(2000.0);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS once the core clock runs", value, 32'h2);
    core_read(CORE_E_LOW, value);
    expect_equal("E_LOW after an overrun keeps the first write", value, 32'h0111);
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH after an overrun, the dropped write", value, 32'habcd);
    reg_write(REG_STATUS, 32'h0);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after it was written", value, 32'h4);

    // a second strobe one cycle after the first finds it in flight
    queue_frame(OP_WRITE_CORE, CORE_E_HIGH, 64'h0333);
    queue_strobe_again();
    ring_send();
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after a second strobe", value, 32'h2);
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH after a second strobe", value, 32'h0333);
    reg_write(REG_STATUS, 32'hffffffff);

    // the reserved op does nothing
    queue_frame(OP_RESERVED, CORE_E_HIGH, 64'h0444);
    queue_frame(OP_NOP, 13'd0, 64'd0);
    ring_send();
    if (ring_result[1] !== {OP_RESERVED, CORE_E_HIGH, 64'h0444}) fail($sformatf("the reserved op changed the ring: %h", ring_result[1]));
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH after the reserved op", value, 32'h0333);

    // CFG SOFT RESET DURING A CALIBRATION WRITE
    // The core clock is stopped, so the write is still in flight when the ring resets itself.
    set_ctrl(CTRL_CORE_CLK_EN);
    core_running = 1'b0;
    cal_write(5 * 1024 + 300, 64'hfeed_beef_cafe_f00d);
    cal_write(5 * 1024 + 300, 64'h0);
    set_ctrl(CTRL_CORE_CLK_EN | CTRL_RST_CFG);
    core_running = 1'b1;
    #(3000.0);
    set_ctrl(CTRL_CORE_CLK_EN);
    reg_read(REG_STATUS, value);
    expect_equal("STATUS after the cfg soft reset", value, 32'h0);
    reg_read(REG_CTRL, value);
    expect_equal("CTRL after the cfg soft reset", value, CTRL_CORE_CLK_EN);
    cal_read(5 * 1024 + 300, coef);
    expect_equal("calibration word written across the cfg soft reset", coef, 64'hfeed_beef_cafe_f00d);
    core_read(CORE_E_HIGH, value);
    expect_equal("E_HIGH across the cfg soft reset", value, 32'h0333);

    // THE GATE HOLDS THE CORE
    set_ctrl(32'd0);
    add_site(8, 10);
    add_site(72, 20);
    configure(0, 65535, 4);
    void'(new_hit(8, 10, 400, 20000));
    void'(new_hit(9, 10, 500, 20001));
    void'(new_hit(72, 20, 600, 20003));
    #(6000.0);
    if (received.size() != 0) fail("a record came out while the core clock gate was closed");
    if (accepted_total != 3) fail("the hit ports did not take three words while the gate was closed");
    set_ctrl(CTRL_CORE_CLK_EN);
    wait_quiet("ring");
    model_segment(1);
    compare_records_now("ring", 0, none);
    check_counters("ring");
  endtask

  // REORDER BUFFER
  function automatic int grid_column(int n);
    return 2 * (n % 16);
  endfunction

  function automatic int grid_row(int n);
    return 40 + 2 * ((n / 16) % 4);
  endfunction

  function automatic int grid_hit(int n, int tot, longint time_count);
    return new_hit(grid_column(n), grid_row(n), tot, time_count);
  endfunction

  task automatic checkpoint(string label, bit sorted);
    logic [63:0] none [$];
    wait_quiet(label);
    model_segment(sorted);
    compare_records_now(label, 0, none);
  endtask

  task automatic test_reorder();
    logic [63:0] none [$];
    logic [31:0] value;
    longint base;
    int bin_list [$];
    int fill_first;
    int before_first;
    int evicted_seen;
    int evictions_before;
    realtime longest_stall;
    int n;
    start_run(20.0, 3_000_000.0);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) load_pixel(grid_column(i), grid_row(i), typical_coef());
    load_pixel(1, 40, typical_coef());
    load_pixel(20, 60, make_coef(0, 256, 0, 0));
    /* verilator unroll_disable */
    for (int k = 1; k < 4; k++) begin
      load_pixel(32 * k + 2, 40, typical_coef());
      load_pixel(32 * k + 6, 40, typical_coef());
    end
    add_site(24, 50);
    configure(0, 65535, 4);
    set_ctrl(CTRL_CORE_CLK_EN);

    // EMPTY BUFFER: the first hit, in bin 105, opens the window behind it, so two hits of bin 103
    // are on time and form one cluster
    begin_ordered();
    void'(new_hit(20, 44, 300, 105 * 16 + 5));
    void'(new_hit(24, 50, 300, 103 * 16 + 1));
    void'(new_hit(25, 50, 300, 103 * 16 + 2));
    end_ordered();
    checkpoint("empty buffer", 0);

    // EMPTY BINS INSIDE THE WINDOW: bins 0, 3, 7 and then 1 and 2 are all on time; later a hit of
    // the drain's own bin, after its last entry was read, is on time too
    base = 300;
    begin_ordered();
    bin_list = '{0, 3, 7, 1, 2, 10, 11, 18};
    foreach (bin_list[i]) void'(grid_hit(i, 200 + 10 * i, (base + bin_list[i]) * 16 + 2));
    wait_taken();
    #(300.0);
    bin_list = '{11, 12, 13};
    foreach (bin_list[i]) void'(grid_hit(20 + i, 300, (base + bin_list[i]) * 16 + 6));
    end_ordered();
    checkpoint("empty bins in the window", 0);

    // LATE HITS: the drain has passed bins 5 and 12; bin 13 is the drain's own
    base = 600;
    begin_ordered();
    /* verilator unroll_disable */
    for (int b = 0; b <= 20; b++) void'(grid_hit(b, 250, (base + b) * 16 + 3));
    wait_taken();
    #(300.0);
    void'(grid_hit(30, 400, (base + 5) * 16 + 7));
    void'(grid_hit(31, 400, (base + 12) * 16 + 7));
    void'(grid_hit(32, 400, (base + 13) * 16 + 7));
    end_ordered();
    checkpoint("late hits", 0);

    // BIN CHANGES AT FULL RATE: the hit FIFOs fill while the gate is closed, then the merge writes
    // a hit every cycle while the drain moves over empty bins
    /* verilator unroll_disable */
    for (int round = 0; round < 2; round++) begin
      set_ctrl(32'd0);
      base = 900 + 200 * round;
      for (int i = 0; i < 24; i++) begin
        int k;
        int column;
        k = i % 4;
        base += longint'(pick(0, 3));
        column = k == 0 ? grid_column((i / 4) % 2) : 32 * k + 2 + 4 * ((i / 4) % 2);
        void'(new_hit(column, 40, pick(100, 900), base * 16 + 4 * k + 2 * ((i / 4) % 2)));
      end
      wait_taken();
      #(500.0);
      set_ctrl(CTRL_CORE_CLK_EN);
      checkpoint("bin changes at full rate", 1);
    end

    // IDLE PASSES: after the idle time the drain passes empty bins to the next non-empty one.
    // A cluster across a bin boundary stays whole only if both of its bins are read in order.
    for (int gap = 1; gap <= 6; gap++) begin
      base = 1300 + 40 * gap;
      begin_ordered();
      void'(grid_hit(40 + gap, 300, base * 16 + 8));
      void'(new_hit(24, 50, 300, (base + gap) * 16 + 14));
      void'(new_hit(25, 50, 300, (base + gap + 1) * 16 + 1));
      end_ordered();
      checkpoint("idle pass over empty bins", 0);
    end

    // SPARSE BINS: pairs across bin boundaries in sparse bins, then a hit that lets the drain walk
    // them by the window (40 bins ahead), by the write stall (1,000 bins ahead) or, with no such
    // hit, by the idle time. Each step goes to the nearest non-empty bin.
    for (int variant = 0; variant < 3; variant++) begin
      int offsets [8];
      offsets = '{2, 5, 9, 12, 16, 19, 23, 26};
      base = 1700 + 1200 * variant;
      begin_ordered();
      foreach (offsets[i]) begin
        void'(new_hit(24, 50, 300, (base + offsets[i]) * 16 + 14));
        void'(new_hit(25, 50, 300, (base + offsets[i] + 1) * 16 + 1));
      end
      if (variant == 0) void'(grid_hit(50, 300, (base + 40) * 16 + 3));
      if (variant == 1) void'(grid_hit(50, 300, (base + 1000) * 16 + 3));
      end_ordered();
      checkpoint("sparse bins", 0);
    end

    // FRAME GAP: the coarse time jumps by 1,000 bins with no pause
    begin_ordered();
    /* verilator unroll_disable */
    for (int b = 0; b <= 10; b++) void'(grid_hit(b, 300, (1000 + b) * 16 + 1));
    /* verilator unroll_disable */
    for (int b = 0; b <= 10; b++) void'(grid_hit(b + 16, 300, (2000 + b) * 16 + 1));
    end_ordered();
    checkpoint("frame gap", 0);

    // a frame that starts lower in ToA, after the idle flush
    begin_ordered();
    /* verilator unroll_disable */
    for (int b = 0; b <= 5; b++) void'(grid_hit(b, 300, (1875 + b) * 16 + 1));
    end_ordered();
    checkpoint("frame before the restart", 0);
    begin_ordered();
    /* verilator unroll_disable */
    for (int b = 0; b <= 5; b++) void'(grid_hit(b + 8, 300, (6 + b) * 16 + 1));
    end_ordered();
    checkpoint("frame at a lower ToA", 0);

    // TOA WRAP, with one cluster across it
    begin_ordered();
    n = 0;
    /* verilator unroll_disable */
    for (longint t = 65400; t < 65536 + 300; t += 8) begin
      void'(grid_hit(n % 32, 300, t));
      if (t == 65528) begin
        void'(new_hit(24, 50, 300, 65534));
        void'(new_hit(25, 50, 300, 65537));
      end
      n++;
    end
    end_ordered();
    checkpoint("ToA wrap", 0);

    // TABLE EVICTION: twenty entries open at once; the oldest first ToA goes, and a hit beside an
    // evicted entry opens a new one
    core_write(CORE_WINDOW, 100);
    begin_ordered();
    base = 3000 * 16;
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) void'(grid_hit(i, 300, base + i));
    void'(new_hit(1, 40, 300, base + 20));
    end_ordered();
    checkpoint("table eviction", 0);

    // WRITE STALL: 1,124 hits of one pixel, taken in turn over one, two or seven bins inside the
    // window, form one cluster, so the drain reads a hit a cycle. The pages of the bins interleave
    // in the buffer. The full buffer stalls the write side, and the stall lets the drain move at
    // once, so the hit port waits far less than the idle time.
    core_write(CORE_WINDOW, 4);
    bin_list = '{1, 2, 7};
    foreach (bin_list[variant]) begin
      int spread;
      int per_bin;
      spread = bin_list[variant];
      per_bin = (1124 + spread - 1) / spread;
      base = 2200 + 20 * variant;
      fill_first = accepted_ids.size();
      for (int i = 0; i < 1124; i++)
        void'(new_hit(20, 60, 1, (base + i % spread) * 16 + (i / spread) * 16 / per_bin));
      // the cluster closes only after the drain has read the whole buffer, about 11 us on
      wait_quiet("write stall", 15000.0);
      longest_stall = 0.0;
      for (int i = fill_first + 1; i < accepted_time.size(); i++)
        if (accepted_time[i] - accepted_time[i - 1] > longest_stall) longest_stall = accepted_time[i] - accepted_time[i - 1];
      $display("write stall over %0d bins: the hit port waited at most %0.1f ns between two hits", spread, longest_stall);
      if (longest_stall >= 64.0 * 2.0 * core_half)
        fail($sformatf("write stall over %0d bins: the hit port waited %0.1f ns, as long as the idle time", spread, longest_stall));
      model_segment(0);
      compare_records_now("write stall", 0, none);
    end

    // FILL TO 1,024: every hit of one bin is stored before the drain may read, then the write
    // side stalls and the drain moves on. The table evicts at every hit, lowest index first among
    // equal first ToAs.
    core_write(CORE_WINDOW, 0);
    fill_first = accepted_ids.size();
    core_read(CORE_EVICTIONS, value);
    evictions_before = int'(value);
    /* verilator unroll_disable */
    for (int o = 0; o < 16; o++) begin
      /* verilator unroll_disable */
      for (int p = 0; p < 64; p++) void'(grid_hit(p, 100 + 8 * p, 2500 * 16 + o));
    end
    /* verilator unroll_disable */
    for (int p = 0; p < 100; p++) void'(grid_hit(p % 64, 200, 2501 * 16 + p / 64));
    wait_quiet("fill");
    if (received.size() == 0) fail("fill: no record came out");
    else begin
      before_first = 0;
      for (int i = fill_first; i < accepted_time.size(); i++) if (accepted_time[i] < received_time[0]) before_first++;
      $display("fill: %0d hits taken before the first record", before_first);
      if (before_first < 1024) fail($sformatf("fill: the drain read before 1,024 hits were stored (%0d taken)", before_first));
    end
    evicted_seen = 0;
    foreach (received[i]) if (received[i][63]) evicted_seen++;
    model_segment(0);
    compare_records_now("fill", 0, none);
    core_read(CORE_EVICTIONS, value);
    expect_equal("fill: EVICTIONS against evicted records", int'(value) - evictions_before, evicted_seen);
    check_counters("reorder");
  endtask

  // ENERGY AND ENTRY POINT
  longint slot_time = 64'd10000;

  task automatic single(int column, int row, int tot);
    void'(new_hit(column, row, tot, slot_time));
    slot_time += 64;
  endtask

  task automatic pair(int column1, int row1, int tot1, int column2, int row2, int tot2);
    void'(new_hit(column1, row1, tot1, slot_time));
    void'(new_hit(column2, row2, tot2, slot_time + 1));
    slot_time += 64;
  endtask

  task automatic big_cluster(int tot);
    /* verilator unroll_disable */
    for (int j = 0; j < 18; j++)
      for (int p = 0; p < 4; p++) void'(new_hit(60 + p % 2, 30 + p / 2, tot, slot_time + j));
    slot_time += 96;
  endtask

  task automatic test_energy();
    logic [63:0] identity;
    int tracks [5][2];
    identity = make_coef(0, 256, 0, 0);
    tracks = '{'{10, 70}, '{11, 71}, '{12, 72}, '{13, 73}, '{13, 70}};
    start_run(20.0, 3_000_000.0);
    /* verilator unroll_disable */
    for (int p = 0; p < 4; p++) begin
      load_pixel(4 + p % 2, 4 + p / 2, identity);
      load_pixel(40 + p % 2, 8 + p / 2, identity);
      load_pixel(p % 2, 20 + p / 2, identity);
      load_pixel(126 + p % 2, 20 + p / 2, identity);
      load_pixel(100 + p % 2, 126 + p / 2, identity);
      load_pixel(60 + p % 2, 30 + p / 2, identity);
    end
    load_pixel(10, 4, make_coef(50, 256, -7, 500));
    load_pixel(14, 4, make_coef(-30000, 256, 0, 0));
    load_pixel(18, 4, make_coef(32767, 65535, 32767, 0));
    load_pixel(22, 4, make_coef(1000, 0, -32768, 100));
    load_pixel(26, 4, make_coef(0, 0, 32767, 1000));
    foreach (tracks[i]) load_pixel(tracks[i][0], tracks[i][1], identity);
    /* verilator unroll_disable */
    for (int i = 0; i < 128; i++) load_pixel(i, 100, identity);
    /* verilator unroll_disable */
    for (int i = 0; i < 64; i++) if (i != 36) load_pixel(70, i, identity);
    configure(0, 65535, 4);
    set_ctrl(CTRL_CORE_CLK_EN);

    // WIDE WINDOW
    begin_ordered();
    single(10, 4, 499);
    single(10, 4, 500);
    single(10, 4, 501);
    single(10, 4, 502);
    single(14, 4, 800);
    single(18, 4, 1023);
    single(22, 4, 101);
    single(22, 4, 228);
    single(22, 4, 1023);
    single(26, 4, 1001);
    single(26, 4, 1003);
    pair(40, 8, 100, 41, 8, 300);
    pair(41, 8, 100, 40, 8, 300);
    pair(40, 8, 200, 41, 8, 200);
    pair(40, 8, 100, 41, 9, 300);
    pair(0, 20, 100, 1, 20, 100);
    pair(1, 20, 100, 0, 20, 300);
    single(0, 20, 100);
    single(127, 21, 100);
    pair(126, 20, 300, 127, 20, 300);
    pair(127, 20, 300, 127, 21, 200);
    pair(100, 127, 200, 101, 127, 250);
    single(101, 127, 100);
    pair(100, 126, 100, 101, 127, 300);
    big_cluster(100);

    // the bounding box takes a hit two pixels from a track, when the track comes first
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) void'(new_hit(tracks[i][0], tracks[i][1], 200, slot_time + i));
    slot_time += 64;
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) void'(new_hit(tracks[(i + 4) % 5][0], tracks[(i + 4) % 5][1], 200, slot_time + i));
    slot_time += 64;
    end_ordered();
    checkpoint("energy, wide window", 0);

    // NARROW WINDOW, edges included
    configure(500, 700, 4);
    begin_ordered();
    single(4, 4, 499);
    single(4, 4, 500);
    single(4, 4, 700);
    single(4, 4, 701);
    pair(4, 4, 300, 5, 4, 200);
    pair(4, 4, 300, 5, 4, 199);
    pair(4, 5, 400, 5, 5, 301);
    single(14, 4, 800);
    big_cluster(9);
    big_cluster(10);
    end_ordered();
    checkpoint("energy, narrow window", 0);

    // SWEEPS: lines of adjacent hits across every column and every row, each one cluster, so every
    // bound of the grown box is tested at every coordinate
    configure(0, 65535, 4);
    begin_ordered();
    for (int i = 0; i < 128; i++) void'(new_hit(i, 100, 10, slot_time + i));
    slot_time += 200;
    for (int i = 0; i < 128; i++) void'(new_hit(127 - i, 100, 11, slot_time + i));
    slot_time += 200;
    for (int i = 0; i < 128; i++) void'(new_hit(70, i, 12, slot_time + i));
    slot_time += 200;
    for (int i = 0; i < 128; i++) void'(new_hit(70, 127 - i, 13, slot_time + i));
    slot_time += 200;
    end_ordered();
    checkpoint("energy, sweeps", 0);

    // the same lines from one port at a time at the port's full rate, after its FIFO has filled
    // behind the closed gate, so that a hit often joins the entry that the hit before it has
    // updated in the cycle before
    for (int k = 0; k < 4; k++) begin
      set_ctrl(32'd0);
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) void'(new_hit(32 * k + i, 100, 10, slot_time + i));
      slot_time += 100;
      /* verilator unroll_disable */
      for (int i = 0; i < 32; i++) void'(new_hit(32 * k + 31 - i, 100, 11, slot_time + i));
      slot_time += 100;
      if (k == 2) begin
        /* verilator unroll_disable */
        for (int i = 0; i < 128; i++) void'(new_hit(70, i, 12, slot_time + i));
        slot_time += 200;
        /* verilator unroll_disable */
        for (int i = 0; i < 128; i++) void'(new_hit(70, 127 - i, 13, slot_time + i));
        slot_time += 200;
      end
      #(500.0);
      set_ctrl(CTRL_CORE_CLK_EN);
      wait_taken();

      // the idle flush comes before the gate closes again
      #(2000.0);
      model_segment(0);
    end
    checkpoint("energy, sweeps at the port rate", 0);

    // SUMS ABOVE THE REGISTER RANGE are compared in full
    begin_ordered();
    pair(18, 4, 1023, 18, 4, 1023);
    single(18, 4, 1023);
    end_ordered();
    checkpoint("energy, large sums", 0);
    check_counters("energy");
  endtask

  // ORDER-DEPENDENT CLUSTERS
  // Hits A (column 31, port 0), B (32) and C (33, both port 1) on one row in one bin form one or
  // two clusters depending on their order. Sent in a fixed order they are compared with the model,
  // sent with other port timing they are checked by conservation.
  task automatic send_triple(int row, int tot, int trial);
    int delay_a;
    int delay_b;
    delay_a = trial % 4;
    delay_b = (trial / 4) % 3;
    hold_until[0] = ro_edges + delay_a;
    hold_until[1] = ro_edges + delay_b;
    void'(new_hit(31, row, tot, slot_time + trial % 3));
    if (trial % 2 == 0) begin
      void'(new_hit(32, row, tot, slot_time + 1));
      void'(new_hit(33, row, tot, slot_time + 2));
    end else begin
      void'(new_hit(33, row, tot, slot_time + 1));
      void'(new_hit(32, row, tot, slot_time + 2));
    end
    slot_time += 64;
    wait_taken();
  endtask

  task automatic do_conservation(string label, int sent, int energy_sent, bit only_whole,
                              logic [31:0] records_base, logic [31:0] rejected_base, logic [31:0] hits_base,
                              logic [31:0] late_base);
    logic [31:0] value;
    int sizes;
    int energy;
    int whole;
    logic [31:0] rejected_hits;
    sizes = 0;
    energy = 0;
    whole = 0;
    foreach (received[i]) begin
      sizes += record_size(received[i]);
      energy += record_energy(received[i]);
      if (record_size(received[i]) == 3) whole++;
      if (record_size(received[i]) > 3) fail($sformatf("%s: a record holds %0d hits of a triple", label, record_size(received[i])));
      if (only_whole && record_size(received[i]) != 3) fail($sformatf("%s: a part of a triple passed the window", label));
    end
    do_core_read(CORE_REJECTED_HITS, rejected_hits);
    do_core_read(CORE_RECORDS, value);
    expect_equal({label, ": RECORDS against records received"}, value - records_base, received.size());
    do_core_read(CORE_HITS_IN, value);
    expect_equal({label, ": HITS_IN against hits sent"}, value - hits_base, sent);
    do_core_read(CORE_HITS_LATE, value);
    expect_equal({label, ": HITS_LATE"}, value - late_base, 0);
    expect_equal({label, ": hits in records and rejected clusters"}, sizes + int'(rejected_hits - rejected_base), sent);
    if (!only_whole) expect_equal({label, ": energy in records"}, energy, energy_sent);
    $display("%s: %0d hits, %0d records, %0d whole triples, %0d hits rejected", label, sent, received.size(), whole,
             rejected_hits - rejected_base);
    received.delete();
    received_time.delete();
  endtask

  task automatic test_order();
    logic [63:0] identity;
    logic [31:0] records_base;
    logic [31:0] rejected_base;
    logic [31:0] hits_base;
    logic [31:0] late_base;
    int rows [4];
    int orders [6][3];
    int chains [4][3];
    int columns [3];
    int sent;
    identity = make_coef(0, 256, 0, 0);
    rows = '{10, 14, 18, 22};
    orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    chains = '{'{40, 42, 41}, '{40, 41, 42}, '{41, 40, 42}, '{42, 41, 40}};
    columns = '{31, 32, 33};
    start_run(20.0, 3_000_000.0);
    /* verilator unroll_disable */
    foreach (rows[i])
      for (int c = 31; c <= 33; c++) load_pixel(c, rows[i], identity);
    /* verilator unroll_disable */
    for (int c = 40; c <= 42; c++) begin
      load_pixel(c, 10, identity);
      load_pixel(c, 14, identity);
    end
    /* verilator unroll_disable */
    for (int c = 20; c <= 22; c++) load_pixel(c, 30, identity);
    configure(0, 65535, 4);
    set_ctrl(CTRL_CORE_CLK_EN);

    // EVERY ORDER, THROUGH THE MODEL
    // Each group starts on an empty table after an idle flush, so the entries that its hits open
    // are known, and with them the lowest index among several matches.
    slot_time = 20000;
    foreach (orders[p]) begin
      begin_ordered();
      for (int j = 0; j < 3; j++) void'(new_hit(columns[orders[p][j]], rows[p % 4], 300, slot_time + j));
      slot_time += 64;
      end_ordered();
      #(2000.0);
      model_segment(0);
    end
    foreach (chains[p]) begin
      begin_ordered();
      for (int j = 0; j < 3; j++) void'(new_hit(chains[p][j], p % 2 == 0 ? 10 : 14, 300, slot_time + j));
      slot_time += 64;
      end_ordered();
      #(2000.0);
      model_segment(0);
    end
    wait_quiet("order, every order");
    begin
      logic [63:0] none [$];
      compare_records_now("order, every order", 0, none);
    end
    check_counters("order, every order");

    // EARLIEST PIXEL ACROSS THE TOA WRAP
    // Column 20 at toa 65534, 21 at 1 and 22 at 2, of equal energy, form one cluster whose earliest
    // pixel is column 20. The entry point lies half a pixel from its centre towards column 21, and
    // the record carries toa 65534.
    begin
      logic [63:0] wrap_record;
      logic [63:0] none [$];
      wrap_record = make_record(0, 3, 900, 16'd65534, 16 * 30, 16 * 20 + 8);
      begin_ordered();
      void'(new_hit(20, 30, 300, 65534));
      void'(new_hit(21, 30, 300, 65536 + 1));
      void'(new_hit(22, 30, 300, 65536 + 2));
      end_ordered();
      wait_quiet("order, ToA wrap");
      model_segment(0);
      if (model.records.size() != 1 || model.records[0] !== wrap_record)
        fail($sformatf("order, ToA wrap: the model made %0d records, not the one %s", model.records.size(), record_text(wrap_record)));
      if (received.size() == 1 && received[0] === wrap_record) begin
        $display("order, ToA wrap: pass, one record %s with column 20 as the earliest pixel", record_text(received[0]));
      end else begin
        fail($sformatf("order, ToA wrap: %0d records received, expected the one %s", received.size(), record_text(wrap_record)));
        foreach (received[i]) $display("  received %s", record_text(received[i]));
      end
      compare_records_now("order, ToA wrap", 0, none);
      check_counters("order, ToA wrap");
    end
    core_read(CORE_RECORDS, records_base);
    core_read(CORE_REJECTED_HITS, rejected_base);
    core_read(CORE_HITS_IN, hits_base);
    core_read(CORE_HITS_LATE, late_base);

    // OTHER PORT TIMING
    sent = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 48; trial++) begin
      send_triple(rows[trial % 4], 300 + trial, trial);
      sent += 3;
    end
    wait_quiet("order, port timing");
    begin
      int energy_sent;
      energy_sent = 0;
      /* verilator unroll_disable */
      for (int trial = 0; trial < 48; trial++) energy_sent += 3 * (300 + trial);
      conservation("order, port timing", sent, energy_sent, 0, records_base, rejected_base, hits_base, late_base);
    end

    // A WINDOW THAT ONLY WHOLE TRIPLES PASS
    core_read(CORE_RECORDS, records_base);
    core_read(CORE_REJECTED_HITS, rejected_base);
    core_read(CORE_HITS_IN, hits_base);
    core_read(CORE_HITS_LATE, late_base);
    configure(800, 65535, 4);
    sent = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 24; trial++) begin
      send_triple(rows[trial % 4], 300, trial + 1);
      sent += 3;
    end
    wait_quiet("order, energy window");
    conservation("order, energy window", sent, 0, 1, records_base, rejected_base, hits_base, late_base);
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        stimulus_state ^= 32'(seed) * 32'h01000193;
        timing_state ^= 32'(seed) * 32'h01000193;
      end
    end
    case (test_name)
      "workload": test_workload();
      "unequal": test_unequal();
      "ro_stop": test_clock_stops(1);
      "tx_stop": test_clock_stops(2);
      "core_stop": test_clock_stops(0);
      "soft_reset": test_soft_reset();
      "chip_reset": test_chip_reset();
      "port_reset": test_port_reset();
      "ring": test_ring();
      "reorder": test_reorder();
      "energy": test_energy();
      "order": test_order();
      default: fail({"no test named ", test_name});
    endcase
    finish_run();
  end

endmodule
