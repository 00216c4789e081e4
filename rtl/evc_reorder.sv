// Paged time-bin reorder buffer that sorts hits by coarse arrival time.
module evc_reorder
  import evc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [HIT_WIDTH-1:0]    merged_data,
  input  logic                    merged_valid,
  output logic                    merged_ready,
  output logic [COARSE_WIDTH-1:0] drain_bin,
  output logic                    sorted_valid,
  input  logic                    sorted_ready,
  output logic [1:0]              sorted_kind,
  output logic                    sorted_late,
  output logic [COARSE_WIDTH-1:0] sorted_drain,
  output logic [HIT_WIDTH-1:0]    sorted_hit,
  output logic                    late_pulse,
  output logic                    flush_pulse
);

  localparam int BIN_WIDTH = $clog2(BINS);
  localparam int PAGE_WIDTH = $clog2(PAGES);
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int ADDRESS_WIDTH = PAGE_WIDTH + SLOT_WIDTH;
  localparam int IDLE_WIDTH = $clog2(IDLE_CYCLES + 1);
  localparam int OUTPUT_DEPTH = 4;
  localparam int OUTPUT_WIDTH = $clog2(OUTPUT_DEPTH);
  localparam int WORD_WIDTH = 64;
  localparam int HALF_WIDTH = WORD_WIDTH / 2;
  localparam int LATE_BIT = HIT_WIDTH;
  localparam logic [COARSE_WIDTH-1:0] WINDOW_BACK = COARSE_WIDTH'(REORDER_WINDOW - 1);

  typedef logic [COARSE_WIDTH-1:0] coarse_t;
  typedef logic [BIN_WIDTH-1:0]    bin_t;
  typedef logic [PAGE_WIDTH-1:0]   page_t;
  typedef logic [SLOT_WIDTH-1:0]   slot_t;

  // STATE
  coarse_t                newest_bin;
  coarse_t                window_start;                 // newest_bin - REORDER_WINDOW + 1
  slot_t                  read_slot;
  page_t [BINS-1:0]       bin_head;
  page_t [BINS-1:0]       bin_tail;
  slot_t [BINS-1:0]       bin_fill;                     // next free slot of the tail page, 0 when full
  logic  [BINS-1:0]       bin_filled;
  page_t [PAGES-1:0]      page_link;
  page_t                  free_head;
  logic  [PAGE_WIDTH:0]   free_count;
  logic                   freed_valid;                  // page freed last cycle, not yet listed
  page_t                  freed_page;
  logic  [IDLE_WIDTH-1:0] idle_count;
  logic                   stalled;
  logic                   flushed;
  coarse_t                announced_bin;
  logic [OUTPUT_WIDTH:0]  outstanding;

  // INPUT SKID
  logic                 input_valid;
  logic [HIT_WIDTH-1:0] input_hit;
  logic                 spare_valid;
  logic [HIT_WIDTH-1:0] spare_hit;
  logic                 input_take;
  logic                 write_fire;

  assign merged_ready = !spare_valid;
  assign input_take = merged_valid && !spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_hit <= '0;
      spare_valid <= 1'b0;
      spare_hit <= '0;
    end else if (!input_valid || write_fire) begin
      input_valid <= spare_valid || input_take;
      input_hit <= spare_valid ? spare_hit : merged_data;
      spare_valid <= 1'b0;
    end else if (input_take) begin
      spare_valid <= 1'b1;
      spare_hit <= merged_data;
    end
  end

  // BIN LOOKUPS
  coarse_t hit_coarse;
  bin_t    hit_index;
  bin_t    drain_index;
  page_t   drain_head;
  page_t   drain_tail;
  slot_t   drain_fill;
  logic    drain_filled;
  page_t   hit_tail;
  slot_t   hit_fill;
  logic    hit_filled;

  assign hit_coarse = input_hit[TOA_WIDTH-1:BIN_SHIFT];
  assign hit_index = hit_coarse[BIN_WIDTH-1:0];
  assign drain_index = drain_bin[BIN_WIDTH-1:0];
  assign drain_head = bin_head[drain_index];
  assign drain_tail = bin_tail[drain_index];
  assign drain_fill = bin_fill[drain_index];
  assign drain_filled = bin_filled[drain_index];
  assign hit_tail = bin_tail[hit_index];
  assign hit_fill = bin_fill[hit_index];
  assign hit_filled = bin_filled[hit_index];

  // DRAIN READ
  logic  credit;
  logic  read_fire;
  logic  read_last;
  logic  read_page_done;
  page_t next_head;

  assign credit = outstanding < (OUTPUT_WIDTH + 1)'(OUTPUT_DEPTH);
  assign read_fire = drain_filled && credit;
  assign read_last = read_fire && drain_head == drain_tail && slot_t'(read_slot + 1'b1) == drain_fill;
  assign read_page_done = read_fire && (read_last || read_slot == slot_t'(SLOTS - 1));
  assign next_head = page_link[drain_head];

  // WRITE DECISION
  // A late hit, or one for the drain bin, goes into the drain bin and keeps
  // the drain there for this cycle, so lateness is judged against the bin that
  // the drain holds after the cycle.
  coarse_t drain_distance;
  coarse_t newest_distance;
  logic    buffer_empty;
  logic    restart;
  logic    hit_late;
  logic    hit_far;
  logic    to_drain_bin;
  page_t   write_tail;
  slot_t   write_fill;
  logic    write_bin_empty;
  logic    needs_page;
  logic    write_pop;
  logic    page_available;
  page_t   alloc_page;
  page_t   link_data;
  page_t   write_page;
  slot_t   write_slot;
  logic    hit_newer;

  assign drain_distance = hit_coarse - drain_bin;
  assign newest_distance = hit_coarse - newest_bin;
  assign buffer_empty = !(|bin_filled);
  assign restart = input_valid && buffer_empty;
  assign hit_late = drain_distance[COARSE_WIDTH-1];
  assign hit_far = !drain_distance[COARSE_WIDTH-1] && (|drain_distance[COARSE_WIDTH-2:BIN_WIDTH]);
  assign to_drain_bin = !restart && (hit_late || drain_distance == '0);
  assign write_tail = to_drain_bin ? drain_tail : hit_tail;
  assign write_fill = to_drain_bin ? drain_fill : hit_fill;
  assign write_bin_empty = to_drain_bin ? (!drain_filled || read_last) : !hit_filled;
  assign needs_page = write_bin_empty || write_fill == '0;
  assign page_available = freed_valid || free_count != '0;
  assign alloc_page = freed_valid ? freed_page : free_head;
  assign write_fire = input_valid && (restart || (!hit_far && (!needs_page || page_available)));
  assign write_pop = write_fire && needs_page;
  assign write_page = needs_page ? alloc_page : write_tail;
  assign write_slot = needs_page ? '0 : write_fill;
  assign hit_newer = !newest_distance[COARSE_WIDTH-1] && newest_distance != '0;

  // NEXT STOP AFTER THE DRAIN
  // Stops are the filled bins, the bin of the waiting hit and, once the
  // window has passed the drain, the window start. The waiting hit counts even
  // when it stalls, which at worst stops the drain at an empty bin for a cycle.
  logic [BINS-1:0] hit_select;
  logic [BINS-1:0] drain_select;
  logic [BINS-1:0] window_select;
  logic [BINS-1:0] drain_above;
  logic [BINS-1:0] stop_bins;
  logic [BINS-1:0] stop_above;
  coarse_t         window_distance;
  logic            window_passed;
  logic            target_found;
  logic            target_wraps;
  bin_t            target_index;
  coarse_t         target_bin;
  logic            drain_clear;
  logic            drain_move;

  // A search written as a loop of ifs is built as a chain through all bins,
  // so the lowest bit is isolated by a prefix OR and encoded by OR trees.
  function automatic bin_t lowest_bin(input logic [BINS-1:0] bits);
    logic [BINS-1:0] below;
    logic [BINS-1:0] first;
    logic [BINS-1:0] has_bit;
    below = {bits[BINS-2:0], 1'b0};
    for (int step = 1; step < BINS; step = step * 2) begin
      below = below | (below << step);
    end
    first = bits & ~below;
    for (int position = 0; position < BIN_WIDTH; position++) begin
      for (int index = 0; index < BINS; index++) begin
        has_bit[index] = index[position];
      end
      lowest_bin[position] = |(first & has_bit);
    end
  endfunction

  assign window_distance = drain_bin - window_start;
  assign window_passed = window_distance[COARSE_WIDTH-1];
  assign hit_select = BINS'(1) << hit_index;
  assign drain_select = BINS'(1) << drain_index;
  assign window_select = BINS'(1) << window_start[BIN_WIDTH-1:0];
  assign drain_above = {BINS{1'b1}} << drain_index << 1;
  assign stop_bins = (bin_filled | (input_valid ? hit_select : '0) | (window_passed ? window_select : '0)) & ~drain_select;
  assign stop_above = stop_bins & drain_above;

  assign target_found = |stop_bins;
  assign target_wraps = !(|stop_above);
  assign target_index = target_wraps ? lowest_bin(stop_bins) : lowest_bin(stop_above);
  assign target_bin[BIN_WIDTH-1:0] = target_index;
  assign target_bin[COARSE_WIDTH-1:BIN_WIDTH] = drain_bin[COARSE_WIDTH-1:BIN_WIDTH] + target_wraps;

  assign drain_clear = (!drain_filled || read_last) && !(write_fire && to_drain_bin);
  assign drain_move = drain_clear && target_found && (window_passed || stalled || idle_count == IDLE_WIDTH'(IDLE_CYCLES));

  // DRAIN AND NEWEST BIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bin <= '0;
      newest_bin <= '0;
      window_start <= -WINDOW_BACK;
      read_slot <= '0;
    end else begin
      if (restart) begin
        drain_bin <= hit_coarse - WINDOW_BACK;
      end else if (drain_move) begin
        drain_bin <= target_bin;
      end

      if (write_fire && (restart || (!hit_late && hit_newer))) begin
        newest_bin <= hit_coarse;
        window_start <= hit_coarse - WINDOW_BACK;
      end

      if (read_page_done) begin
        read_slot <= '0;
      end else if (read_fire) begin
        read_slot <= read_slot + 1'b1;
      end
    end
  end

  // BIN LISTS
  logic [BINS-1:0] write_select;

  assign write_select = (to_drain_bin ? drain_select : hit_select) & {BINS{write_fire}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_head <= '0;
      bin_tail <= '0;
      bin_fill <= '0;
      bin_filled <= '0;
    end else begin
      for (int index = 0; index < BINS; index++) begin
        if (write_select[index]) begin
          bin_filled[index] <= 1'b1;
          if (needs_page) begin
            bin_tail[index] <= alloc_page;
            bin_fill[index] <= slot_t'(1);
          end else begin
            bin_fill[index] <= write_fill + 1'b1;
          end
        end else if (read_last && drain_select[index]) begin
          bin_filled[index] <= 1'b0;
        end

        if (write_bin_empty && write_select[index]) begin
          bin_head[index] <= alloc_page;
        end else if (read_page_done && !read_last && drain_select[index]) begin
          bin_head[index] <= next_head;
        end
      end
    end
  end

  // PAGE LINKS AND FREE LIST
  // Free pages are chained through the same links as the bins. A page freed by
  // the drain waits one cycle in freed_page, where the write side takes it
  // first, so a link is only ever written with the page the write side takes
  // or with the free list head.
  logic              free_push;
  logic [PAGES-1:0]  link_select;

  assign free_push = freed_valid && !write_pop;
  assign link_data = write_pop ? alloc_page : free_head;
  assign link_select = ((PAGES'(1) << freed_page) & {PAGES{free_push}})
                     | ((PAGES'(1) << write_tail) & {PAGES{write_pop && !write_bin_empty}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int page = 0; page < PAGES; page++) begin
        page_link[page] <= page_t'(page + 1);
      end
      free_head <= '0;
      free_count <= (PAGE_WIDTH + 1)'(PAGES);
      freed_valid <= 1'b0;
      freed_page <= '0;
    end else begin
      for (int page = 0; page < PAGES; page++) begin
        if (link_select[page]) begin
          page_link[page] <= link_data;
        end
      end

      if (free_push) begin
        free_head <= freed_page;
        free_count <= free_count + 1'b1;
      end else if (write_pop && !freed_valid) begin
        free_head <= page_link[free_head];
        free_count <= free_count - 1'b1;
      end

      freed_valid <= read_page_done;
      freed_page <= drain_head;
    end
  end

  // STORAGE
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [WORD_WIDTH-1:0]    write_word;
  logic [WORD_WIDTH-1:0]    read_word;

  assign write_address = {write_page, write_slot};
  assign read_address = {drain_head, read_slot};
  assign write_word = {{(WORD_WIDTH - HIT_WIDTH - 1){1'b0}}, to_drain_bin && hit_late, input_hit};

  evc_sram_2p u_rob_lo (
    .clk(clk),
    .write_enable(write_fire),
    .write_address(write_address),
    .write_data(write_word[HALF_WIDTH-1:0]),
    .read_enable(read_fire),
    .read_address(read_address),
    .read_data(read_word[HALF_WIDTH-1:0])
  );

  evc_sram_2p u_rob_hi (
    .clk(clk),
    .write_enable(write_fire),
    .write_address(write_address),
    .write_data(write_word[WORD_WIDTH-1:HALF_WIDTH]),
    .read_enable(read_fire),
    .read_address(read_address),
    .read_data(read_word[WORD_WIDTH-1:HALF_WIDTH])
  );

  // BEAT LAUNCH AND IDLE STATE
  logic mark_launch;
  logic flush_launch;
  logic launch_valid;
  logic [1:0] launch_kind;
  logic output_pop;

  assign mark_launch = !read_fire && credit && drain_bin != announced_bin;
  assign flush_launch = !read_fire && credit && drain_bin == announced_bin && !flushed && !input_valid
                    && buffer_empty && idle_count == IDLE_WIDTH'(IDLE_CYCLES);
  assign launch_valid = read_fire || mark_launch || flush_launch;
  assign launch_kind = read_fire ? KIND_HIT : (mark_launch ? KIND_MARK : KIND_FLUSH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
      stalled <= 1'b0;
      flushed <= 1'b1;
      announced_bin <= '0;
      late_pulse <= 1'b0;
      flush_pulse <= 1'b0;
    end else begin
      if (write_fire) begin
        idle_count <= '0;
      end else if (idle_count != IDLE_WIDTH'(IDLE_CYCLES)) begin
        idle_count <= idle_count + 1'b1;
      end

      stalled <= input_valid && !write_fire;

      if (write_fire) begin
        flushed <= 1'b0;
      end else if (flush_launch) begin
        flushed <= 1'b1;
      end

      if (launch_valid) begin
        announced_bin <= drain_bin;
      end

      late_pulse <= write_fire && to_drain_bin && hit_late;
      flush_pulse <= flush_launch;
    end
  end

  // BEAT PIPELINE
  // Stage one waits for the read access, stage two holds the SRAM data. The
  // read data register takes B_DOUT with no logic in front of it.
  logic                 launched_valid;
  logic [1:0]           launched_kind;
  coarse_t              launched_drain;
  logic                 fetched_valid;
  logic [1:0]           fetched_kind;
  coarse_t              fetched_drain;
  logic [HIT_WIDTH:0]   fetched_word;
  logic [WORD_WIDTH-1:HIT_WIDTH+1] unused_flags;   // spare flag bits of the word

  assign unused_flags = read_word[WORD_WIDTH-1:HIT_WIDTH+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launched_valid <= 1'b0;
      launched_kind <= KIND_HIT;
      launched_drain <= '0;
      fetched_valid <= 1'b0;
      fetched_kind <= KIND_HIT;
      fetched_drain <= '0;
      fetched_word <= '0;
    end else begin
      launched_valid <= launch_valid;
      launched_kind <= launch_kind;
      launched_drain <= drain_bin;
      fetched_valid <= launched_valid;
      fetched_kind <= launched_kind;
      fetched_drain <= launched_drain;
      fetched_word <= read_word[HIT_WIDTH:0];
    end
  end

  // OUTPUT QUEUE
  // Four entries cover the three beats in flight, so the drain launches against
  // registered credit and still runs at one beat a cycle.
  logic [OUTPUT_DEPTH-1:0][1:0]           queue_kind;
  logic [OUTPUT_DEPTH-1:0]                queue_late;
  logic [OUTPUT_DEPTH-1:0][COARSE_WIDTH-1:0] queue_drain;
  logic [OUTPUT_DEPTH-1:0][HIT_WIDTH-1:0] queue_hit;
  logic [OUTPUT_WIDTH-1:0]                queue_write;
  logic [OUTPUT_WIDTH-1:0]                queue_read;
  logic [OUTPUT_WIDTH:0]                  queue_count;
  logic                                   fetched_hit;

  assign fetched_hit = fetched_kind == KIND_HIT;
  assign output_pop = sorted_valid && sorted_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_kind <= '0;
      queue_late <= '0;
      queue_drain <= '0;
      queue_hit <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      outstanding <= '0;
    end else begin
      if (fetched_valid) begin
        queue_kind[queue_write] <= fetched_kind;
        queue_late[queue_write] <= fetched_hit && fetched_word[LATE_BIT];
        queue_drain[queue_write] <= fetched_drain;
        queue_hit[queue_write] <= fetched_hit ? fetched_word[HIT_WIDTH-1:0] : '0;
        queue_write <= queue_write + 1'b1;
      end

      if (output_pop) begin
        queue_read <= queue_read + 1'b1;
      end

      if (fetched_valid && !output_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (output_pop && !fetched_valid) begin
        queue_count <= queue_count - 1'b1;
      end

      if (launch_valid && !output_pop) begin
        outstanding <= outstanding + 1'b1;
      end else if (output_pop && !launch_valid) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  assign sorted_valid = queue_count != '0;
  assign sorted_kind = queue_kind[queue_read];
  assign sorted_late = queue_late[queue_read];
  assign sorted_drain = queue_drain[queue_read];
  assign sorted_hit = queue_hit[queue_read];

endmodule
