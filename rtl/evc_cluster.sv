// Open-cluster table that joins neighbouring hits and hands closed clusters to the classifier.
module evc_cluster
  import evc_pkg::*;
#(
  parameter int CLUSTER_ENTRIES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [TOA_WIDTH-1:0]        cluster_window,

  input  logic                        energy_valid,
  output logic                        energy_ready,
  input  logic [1:0]                  energy_kind,
  input  logic                        energy_late,
  input  logic [COARSE_WIDTH-1:0]     energy_drain,
  input  logic [COORD_WIDTH-1:0]      energy_column,
  input  logic [COORD_WIDTH-1:0]      energy_row,
  input  logic [TOA_WIDTH-1:0]        energy_toa,
  input  logic [ENERGY_WIDTH-1:0]     energy_value,
  input  logic [MOMENT_WIDTH-1:0]     energy_ex,
  input  logic [MOMENT_WIDTH-1:0]     energy_ey,
  input  logic                        energy_zero_den,

  output logic                        closed_valid,
  input  logic                        closed_ready,
  output logic [SUM_E_WIDTH-1:0]      closed_sum_e,
  output logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ex,
  output logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ey,
  output logic [5:0]                  closed_size,
  output logic [15:0]                 closed_count,
  output logic [TOA_WIDTH-1:0]        closed_toa,
  output logic [COORD_WIDTH-1:0]      closed_row,
  output logic [COORD_WIDTH-1:0]      closed_column,
  output logic                        closed_late,
  output logic                        closed_zero_den,
  output logic                        closed_evicted,

  output logic                        eviction
);

  localparam int ENTRIES = CLUSTER_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(CLUSTER_ENTRIES);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(CLUSTER_ENTRIES - 1);

  typedef logic [ENTRIES-1:0] entry_set_t;

  typedef struct packed {
    logic                        late;
    logic [COORD_WIDTH-1:0]      column;
    logic [COORD_WIDTH-1:0]      row;
    logic [TOA_WIDTH-1:0]        toa;
    logic [ENERGY_WIDTH-1:0]     energy;
    logic [MOMENT_WIDTH-1:0]     ex;
    logic [MOMENT_WIDTH-1:0]     ey;
    logic                        zero_den;
  } hit_t;

  // lowest set bit of a set
  function automatic entry_set_t lowest(input entry_set_t set);
    entry_set_t below;
    below = {set[ENTRIES-2:0], 1'b0};
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return set & ~below;
  endfunction

  // modular time order
  function automatic logic earlier(input logic [TOA_WIDTH-1:0] a, input logic [TOA_WIDTH-1:0] b);
    logic [TOA_WIDTH-1:0] difference;
    difference = a - b;
    return difference[TOA_WIDTH-1];
  endfunction

  // INPUT SKID BUFFER
  logic                    skid_valid;
  logic [1:0]              skid_kind;
  logic [COARSE_WIDTH-1:0] skid_drain;
  hit_t                    skid_hit;
  hit_t                    energy_hit;
  logic                    source_valid;
  logic [1:0]              source_kind;
  logic [COARSE_WIDTH-1:0] source_drain;
  hit_t                    source_hit;

  assign energy_hit = '{
    late: energy_late,
    column: energy_column,
    row: energy_row,
    toa: energy_toa,
    energy: energy_value,
    ex: energy_ex,
    ey: energy_ey,
    zero_den: energy_zero_den
  };

  assign energy_ready = ~skid_valid;
  assign source_valid = skid_valid | energy_valid;
  assign source_kind = skid_valid ? skid_kind : energy_kind;
  assign source_drain = skid_valid ? skid_drain : energy_drain;
  assign source_hit = skid_valid ? skid_hit : energy_hit;

  // TABLE STAGE REGISTERS
  logic                    beat_valid;
  logic [1:0]              beat_kind;
  hit_t                    beat_hit;
  logic [TOA_WIDTH-1:0]    toa_low;       // toa - window
  logic [TOA_WIDTH-1:0]    toa_high;      // toa + window
  logic [TOA_WIDTH-1:0]    drain_limit;   // drain start - window
  logic [COORD_WIDTH-1:0]  column_low;
  logic [COORD_WIDTH-1:0]  column_high;
  logic [COORD_WIDTH-1:0]  row_low;
  logic [COORD_WIDTH-1:0]  row_high;
  logic                    consume;
  logic                    beat_load;

  assign beat_load = ~beat_valid | consume;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_kind <= '0;
      skid_drain <= '0;
      skid_hit <= '0;
      beat_valid <= 1'b0;
      beat_kind <= '0;
      beat_hit <= '0;
      toa_low <= '0;
      toa_high <= '0;
      drain_limit <= '0;
      column_low <= '0;
      column_high <= '0;
      row_low <= '0;
      row_high <= '0;
    end else begin
      if (!skid_valid) begin
        skid_kind <= energy_kind;
        skid_drain <= energy_drain;
        skid_hit <= energy_hit;
      end
      skid_valid <= skid_valid ? ~beat_load : energy_valid & ~beat_load;

      if (beat_load) begin
        beat_valid <= source_valid;
        beat_kind <= source_kind;
        beat_hit <= source_hit;
        toa_low <= source_hit.toa - cluster_window;
        toa_high <= source_hit.toa + cluster_window;
        drain_limit <= {source_drain, {BIN_SHIFT{1'b0}}} - cluster_window;
        column_low <= (source_hit.column == '0) ? '0 : source_hit.column - 1'b1;
        column_high <= (&source_hit.column) ? source_hit.column : source_hit.column + 1'b1;
        row_low <= (source_hit.row == '0) ? '0 : source_hit.row - 1'b1;
        row_high <= (&source_hit.row) ? source_hit.row : source_hit.row + 1'b1;
      end
    end
  end

  // ENTRY STATE
  entry_set_t                  entry_open;
  entry_set_t                  entry_waiting;  // closed, not yet taken by the classifier
  entry_set_t                  entry_evicted;
  logic [COORD_WIDTH-1:0]      column_min [ENTRIES];
  logic [COORD_WIDTH-1:0]      column_max [ENTRIES];
  logic [COORD_WIDTH-1:0]      row_min [ENTRIES];
  logic [COORD_WIDTH-1:0]      row_max [ENTRIES];
  logic [TOA_WIDTH-1:0]        toa_min [ENTRIES];   // also the earliest pixel's toa
  logic [TOA_WIDTH-1:0]        toa_max [ENTRIES];
  logic [SUM_E_WIDTH-1:0]      sum_e [ENTRIES];
  logic [SUM_MOMENT_WIDTH-1:0] sum_ex [ENTRIES];
  logic [SUM_MOMENT_WIDTH-1:0] sum_ey [ENTRIES];
  logic [15:0]                 hit_count [ENTRIES];
  entry_set_t                  size_full;      // count has reached 64
  logic [COORD_WIDTH-1:0]      earliest_row [ENTRIES];
  logic [COORD_WIDTH-1:0]      earliest_column [ENTRIES];
  entry_set_t                  any_late;
  entry_set_t                  any_zero_den;

  // UPDATE STAGE REGISTERS
  logic                        update_valid;
  logic                        update_open;    // new cluster, not a join
  entry_set_t                  update_select;
  entry_set_t                  fold_select;    // the joined entry, none for a new cluster
  hit_t                        update_hit;

  // NEIGHBOURHOOD OF THE HIT
  logic                        is_hit;
  logic                        is_flush;

  assign is_hit = beat_valid & (beat_kind == KIND_HIT);
  assign is_flush = beat_valid & (beat_kind == KIND_FLUSH);

  // The update stage writes box and span one cycle after the match, so the
  // match also tests the hit held in the update stage. Per axis the grown
  // interval of the updated entry is the union of the old one and the grown
  // point, which keeps the test equal to one on the written fields.
  logic                        point_column;
  logic                        point_row;
  logic                        point_time;
  logic                        point_expired;
  logic [TOA_WIDTH-1:0]        point_after_low;
  logic [TOA_WIDTH-1:0]        point_before_high;
  logic [TOA_WIDTH-1:0]        point_gap;
  entry_set_t                  forward;
  entry_set_t                  stale_valid;

  assign point_column = (update_hit.column >= column_low) & (update_hit.column <= column_high);
  assign point_row = (update_hit.row >= row_low) & (update_hit.row <= row_high);
  assign point_after_low = update_hit.toa - toa_low;
  assign point_before_high = toa_high - update_hit.toa;
  assign point_time = ~point_after_low[TOA_WIDTH-1] & ~point_before_high[TOA_WIDTH-1];
  assign point_gap = drain_limit - update_hit.toa;
  assign point_expired = ~point_gap[TOA_WIDTH-1] & (point_gap != '0);
  assign forward = update_valid ? update_select : '0;
  assign stale_valid = ~(forward & {ENTRIES{update_open}});

  // MATCH AND CLOSE TESTS
  entry_set_t                  expired;
  entry_set_t                  closing;
  entry_set_t                  match;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_test
    logic                 column_near;
    logic                 row_near;
    logic                 time_near;
    logic                 stale_expired;
    logic [TOA_WIDTH-1:0] after_start;
    logic [TOA_WIDTH-1:0] before_end;
    logic [TOA_WIDTH-1:0] gap;

    assign column_near = (column_min[i] <= column_high) & (column_max[i] >= column_low);
    assign row_near = (row_min[i] <= row_high) & (row_max[i] >= row_low);
    assign after_start = toa_high - toa_min[i];
    assign before_end = toa_max[i] - toa_low;
    assign time_near = ~after_start[TOA_WIDTH-1] & ~before_end[TOA_WIDTH-1];
    assign gap = drain_limit - toa_max[i];
    assign stale_expired = ~gap[TOA_WIDTH-1] & (gap != '0);

    assign expired[i] = (~stale_valid[i] | stale_expired) & (~forward[i] | point_expired);
    assign closing[i] = entry_open[i] & (is_flush | (beat_valid & expired[i]));
    assign match[i] = is_hit & entry_open[i] & ~expired[i]
                    & (stale_valid[i] & column_near | forward[i] & point_column)
                    & (stale_valid[i] & row_near | forward[i] & point_row)
                    & (stale_valid[i] & time_near | forward[i] & point_time);
  end

  // PRIORITY SELECT
  entry_set_t                  join_winner;
  entry_set_t                  free;           // neither open nor waiting
  entry_set_t                  target;
  entry_set_t                  readout_select;
  entry_set_t                  transfer_select;
  logic                        any_match;
  logic                        any_free;
  logic                        any_closing;
  logic                        need_entry;
  logic                        scan_active;
  logic                        need_evict;
  entry_set_t                  open_select;
  entry_set_t                  write_select;
  entry_set_t                  evict_select;

  // An entry is free again in the cycle in which the classifier takes it.
  assign transfer_select = closed_ready ? readout_select : '0;
  assign free = ~entry_open & (~entry_waiting | transfer_select);

  assign join_winner = lowest(match);
  assign target = lowest(free);
  assign any_match = |match;
  assign any_free = |free;
  assign any_closing = |closing;

  // A beat that waits for a free entry repeats its closes, which changes
  // nothing. Closes are absent during a scan, because the scan starts only
  // when the beat closes nothing and the table stands still while it runs.
  assign need_entry = is_hit & ~any_match;
  assign consume = beat_valid & ~scan_active & (~need_entry | any_free);
  assign need_evict = need_entry & (&entry_open) & ~any_closing & ~scan_active;

  // Selects are formed without consume, which waits for the whole match: a
  // join always goes ahead outside a scan, and target is empty without a free entry.
  assign open_select = (need_entry & ~scan_active) ? target : '0;
  assign write_select = scan_active ? '0 : (open_select | join_winner);

  // EVICTION SCAN
  // Entries are compared one a cycle, from entry 0 upward. A later entry wins
  // only with a strictly earlier tmin.
  logic [INDEX_WIDTH-1:0]      scan_index;
  logic [INDEX_WIDTH-1:0]      oldest_index;
  logic [TOA_WIDTH-1:0]        oldest_toa;
  logic                        scan_replace;
  logic                        scan_last;
  logic [TOA_WIDTH-1:0]        scan_toa_min;

  assign scan_toa_min = toa_min[scan_index];
  assign scan_replace = (scan_index == '0) | earlier(scan_toa_min, oldest_toa);
  assign scan_last = scan_active & (scan_index == LAST_INDEX);

  always_comb begin
    evict_select = '0;
    if (scan_last) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (INDEX_WIDTH'(i) == (scan_replace ? scan_index : oldest_index)) begin
          evict_select[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index <= '0;
      oldest_index <= '0;
      oldest_toa <= '0;
      eviction <= 1'b0;
    end else begin
      eviction <= scan_last;
      if (need_evict) begin
        scan_active <= 1'b1;
        scan_index <= '0;
      end else if (scan_active) begin
        scan_active <= ~scan_last;
        scan_index <= scan_index + 1'b1;
        if (scan_replace) begin
          oldest_index <= scan_index;
          oldest_toa <= scan_toa_min;
        end
      end
    end
  end

  // READOUT
  // The presented entry is held while the classifier stalls, because a lower
  // entry may close meanwhile.
  logic                        hold_valid;
  entry_set_t                  hold_select;

  assign closed_valid = |entry_waiting;
  assign readout_select = hold_valid ? hold_select : lowest(entry_waiting);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_select <= '0;
    end else begin
      hold_valid <= closed_valid & ~closed_ready;
      hold_select <= readout_select;
    end
  end

  always_comb begin
    closed_sum_e = '0;
    closed_sum_ex = '0;
    closed_sum_ey = '0;
    closed_count = '0;
    closed_size = '0;
    closed_toa = '0;
    closed_row = '0;
    closed_column = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (readout_select[i]) begin
        closed_sum_e |= sum_e[i];
        closed_sum_ex |= sum_ex[i];
        closed_sum_ey |= sum_ey[i];
        closed_count |= hit_count[i];
        closed_size |= size_full[i] ? 6'd63 : hit_count[i][5:0];
        closed_toa |= toa_min[i];
        closed_row |= earliest_row[i];
        closed_column |= earliest_column[i];
      end
    end
  end

  assign closed_late = |(readout_select & any_late);
  assign closed_zero_den = |(readout_select & any_zero_den);
  assign closed_evicted = |(readout_select & entry_evicted);

  // ENTRY FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_open <= '0;
      entry_waiting <= '0;
      entry_evicted <= '0;
    end else begin
      entry_open <= (entry_open & ~closing & ~evict_select) | open_select;
      entry_waiting <= (entry_waiting & ~transfer_select) | closing | evict_select;
      entry_evicted <= (entry_evicted & ~open_select) | evict_select;
    end
  end

  // UPDATE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_open <= 1'b0;
      update_select <= '0;
      fold_select <= '0;
      update_hit <= '0;
    end else begin
      update_valid <= consume & is_hit;
      update_open <= need_entry;
      update_select <= write_select;
      fold_select <= scan_active ? '0 : join_winner;
      update_hit <= beat_hit;
    end
  end

  // read port
  // The joined entry is read by its one-hot select, which reads zero for a
  // new cluster, so no index is decoded in front of the sums.
  logic [COORD_WIDTH-1:0]      read_column_min;
  logic [COORD_WIDTH-1:0]      read_column_max;
  logic [COORD_WIDTH-1:0]      read_row_min;
  logic [COORD_WIDTH-1:0]      read_row_max;
  logic [TOA_WIDTH-1:0]        read_toa_min;
  logic [TOA_WIDTH-1:0]        read_toa_max;
  logic [SUM_E_WIDTH-1:0]      read_sum_e;
  logic [SUM_MOMENT_WIDTH-1:0] read_sum_ex;
  logic [SUM_MOMENT_WIDTH-1:0] read_sum_ey;
  logic [15:0]                 read_count;
  logic                        read_size_full;
  logic [COORD_WIDTH-1:0]      read_earliest_row;
  logic [COORD_WIDTH-1:0]      read_earliest_column;
  logic                        read_late;
  logic                        read_zero_den;

  always_comb begin
    read_column_min = '0;
    read_column_max = '0;
    read_row_min = '0;
    read_row_max = '0;
    read_toa_min = '0;
    read_toa_max = '0;
    read_sum_e = '0;
    read_sum_ex = '0;
    read_sum_ey = '0;
    read_count = '0;
    read_earliest_row = '0;
    read_earliest_column = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (fold_select[i]) begin
        read_column_min |= column_min[i];
        read_column_max |= column_max[i];
        read_row_min |= row_min[i];
        read_row_max |= row_max[i];
        read_toa_min |= toa_min[i];
        read_toa_max |= toa_max[i];
        read_sum_e |= sum_e[i];
        read_sum_ex |= sum_ex[i];
        read_sum_ey |= sum_ey[i];
        read_count |= hit_count[i];
        read_earliest_row |= earliest_row[i];
        read_earliest_column |= earliest_column[i];
      end
    end
  end

  assign read_size_full = |(fold_select & size_full);
  assign read_late = |(fold_select & any_late);
  assign read_zero_den = |(fold_select & any_zero_den);

  // new field values
  logic                        keep;           // join: fold into the fields read
  logic                        hit_earliest;
  logic [COORD_WIDTH-1:0]      next_column_min;
  logic [COORD_WIDTH-1:0]      next_column_max;
  logic [COORD_WIDTH-1:0]      next_row_min;
  logic [COORD_WIDTH-1:0]      next_row_max;
  logic [TOA_WIDTH-1:0]        next_toa_min;
  logic [TOA_WIDTH-1:0]        next_toa_max;
  logic [SUM_E_WIDTH-1:0]      next_sum_e;
  logic [SUM_MOMENT_WIDTH-1:0] next_sum_ex;
  logic [SUM_MOMENT_WIDTH-1:0] next_sum_ey;
  logic [15:0]                 next_count;
  logic                        next_size_full;

  assign keep = ~update_open;

  assign next_column_min = (keep & (read_column_min < update_hit.column)) ? read_column_min : update_hit.column;
  assign next_column_max = (keep & (read_column_max > update_hit.column)) ? read_column_max : update_hit.column;
  assign next_row_min = (keep & (read_row_min < update_hit.row)) ? read_row_min : update_hit.row;
  assign next_row_max = (keep & (read_row_max > update_hit.row)) ? read_row_max : update_hit.row;
  assign next_toa_min = (keep & ~earlier(update_hit.toa, read_toa_min)) ? read_toa_min : update_hit.toa;
  assign next_toa_max = (keep & ~earlier(read_toa_max, update_hit.toa)) ? read_toa_max : update_hit.toa;

  assign next_sum_e = read_sum_e + SUM_E_WIDTH'(update_hit.energy);
  assign next_sum_ex = read_sum_ex + SUM_MOMENT_WIDTH'(update_hit.ex);
  assign next_sum_ey = read_sum_ey + SUM_MOMENT_WIDTH'(update_hit.ey);
  assign next_count = read_count + 16'd1;
  assign next_size_full = read_size_full | (next_count[15:6] != '0);

  // earliest pixel, ties broken on row then column
  assign hit_earliest = ~keep
                      | earlier(update_hit.toa, read_toa_min)
                      | (update_hit.toa == read_toa_min)
                        & ({update_hit.row, update_hit.column} < {read_earliest_row, read_earliest_column});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        column_min[i] <= '0;
        column_max[i] <= '0;
        row_min[i] <= '0;
        row_max[i] <= '0;
        toa_min[i] <= '0;
        toa_max[i] <= '0;
        sum_e[i] <= '0;
        sum_ex[i] <= '0;
        sum_ey[i] <= '0;
        hit_count[i] <= '0;
        earliest_row[i] <= '0;
        earliest_column[i] <= '0;
      end
      size_full <= '0;
      any_late <= '0;
      any_zero_den <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (update_valid & update_select[i]) begin
          column_min[i] <= next_column_min;
          column_max[i] <= next_column_max;
          row_min[i] <= next_row_min;
          row_max[i] <= next_row_max;
          toa_min[i] <= next_toa_min;
          toa_max[i] <= next_toa_max;
          sum_e[i] <= next_sum_e;
          sum_ex[i] <= next_sum_ex;
          sum_ey[i] <= next_sum_ey;
          hit_count[i] <= next_count;
          size_full[i] <= next_size_full;
          any_late[i] <= read_late | update_hit.late;
          any_zero_den[i] <= read_zero_den | update_hit.zero_den;
          if (hit_earliest) begin
            earliest_row[i] <= update_hit.row;
            earliest_column[i] <= update_hit.column;
          end
        end
      end
    end
  end

endmodule
