package evc_model_pkg;

  // CONSTANTS
  localparam int BIN_SHIFT = 4;
  localparam int BINS = 64;
  localparam int REORDER_WINDOW = 8;
  localparam int SIZE_MAX = 63;
  localparam longint SUM_E_MASK = (64'd1 << 22) - 1;
  localparam longint SUM_MOMENT_MASK = (64'd1 << 29) - 1;

  // RECORD FLAGS
  localparam int FLAG_ZERO_SUM = 0;
  localparam int FLAG_ZERO_DEN = 1;
  localparam int FLAG_LATE = 2;
  localparam int FLAG_EVICTED = 3;

  // HIT WORD FIELDS
  function automatic logic [39:0] hit_word(int column, int row, int tot, int toa);
    logic [39:0] word;
    word[39:33] = column[6:0];
    word[32:26] = row[6:0];
    word[25:16] = tot[9:0];
    word[15:0] = toa[15:0];
    return word;
  endfunction

  function automatic int hit_column(logic [39:0] word);
    return int'(word[39:33]);
  endfunction

  function automatic int hit_row(logic [39:0] word);
    return int'(word[32:26]);
  endfunction

  function automatic int hit_tot(logic [39:0] word);
    return int'(word[25:16]);
  endfunction

  function automatic logic [15:0] hit_toa(logic [39:0] word);
    return word[15:0];
  endfunction

  function automatic logic [11:0] hit_coarse(logic [39:0] word);
    return word[15:BIN_SHIFT];
  endfunction

  function automatic int calibration_index(logic [39:0] word);
    return int'({word[31:26], word[39:33]});
  endfunction

  function automatic logic [63:0] make_coef(int c0, int c1, int c2, int c3);
    logic [63:0] coef;
    coef[15:0] = c0[15:0];
    coef[31:16] = c1[15:0];
    coef[47:32] = c2[15:0];
    coef[63:48] = c3[15:0];
    return coef;
  endfunction

  // MODULAR TIME
  function automatic int diff16(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return int'(signed'(d));
  endfunction

  function automatic int diff12(logic [11:0] a, logic [11:0] b);
    logic [11:0] d;
    d = a - b;
    return int'(signed'(d));
  endfunction

  // ENERGY
  function automatic void hit_energy(input int tot, input logic [63:0] coef,
                                     output int energy, output bit zero_den);
    longint c0;
    longint c1;
    longint c2;
    longint c3;
    longint den;
    longint raw;
    c0 = longint'(signed'(coef[15:0]));
    c1 = longint'(coef[31:16]);
    c2 = longint'(signed'(coef[47:32]));
    c3 = longint'(coef[63:48]);
    den = longint'(tot) - c3;
    zero_den = (den <= 0);
    if (zero_den) begin
      energy = 0;
      return;
    end

    // the quotient truncates toward zero, as SystemVerilog division does
    raw = c0 + ((c1 * longint'(tot)) >>> 8) + (c2 / den);
    if (raw < 0) raw = 0;
    if (raw > 65535) raw = 65535;
    energy = int'(raw);
  endfunction

  // RECORD LAYOUT
  function automatic logic [63:0] make_record(int flags, int size, int energy, logic [15:0] toa,
                                              int entry_y, int entry_x);
    logic [63:0] record;
    record[63:60] = flags[3:0];
    record[59:54] = size[5:0];
    record[53:38] = energy[15:0];
    record[37:22] = toa;
    record[21:11] = entry_y[10:0];
    record[10:0] = entry_x[10:0];
    return record;
  endfunction

  function automatic int record_size(logic [63:0] record);
    return int'(record[59:54]);
  endfunction

  function automatic int record_energy(logic [63:0] record);
    return int'(record[53:38]);
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (flags %b size %0d energy %0d toa %0d y %0d x %0d)", record, record[63:60],
                     record[59:54], record[53:38], record[37:22], record[21:11], record[10:0]);
  endfunction

  // entry point on one axis: centroid clamped to half a pixel around the earliest pixel
  function automatic int entry_coordinate(longint moment, longint sum_e, int earliest);
    longint centroid;
    longint low;
    longint high;
    centroid = (moment << 4) / sum_e;
    low = 16 * earliest - 8;
    if (low < 0) low = 0;
    high = 16 * earliest + 8;
    if (centroid < low) centroid = low;
    if (centroid > high) centroid = high;
    return int'(centroid);
  endfunction

  // CLUSTER TABLE AND CLASSIFIER
  class evc_model;

    // configuration
    int entries;
    int e_low;
    int e_high;
    int window;
    logic [63:0] calibration [int];

    // table
    bit valid [];
    int cmin [];
    int cmax [];
    int rmin [];
    int rmax [];
    logic [15:0] tmin [];
    logic [15:0] tmax [];
    longint sum_e [];
    longint sum_ex [];
    longint sum_ey [];
    int size [];
    int count [];
    logic [15:0] early_toa [];
    int early_row [];
    int early_col [];
    bit any_late [];
    bit any_zero_den [];

    // results
    logic [63:0] records [$];
    int records_made;
    int hits;
    int late_hits;
    int clusters;
    int rejected;
    int rejected_hits;
    int evictions;
    int flushes;
    int most_open;
    int missing_calibration;
    int overflows;

    function new(int entries_in = 16);
      entries = entries_in;
      e_low = 0;
      e_high = 65535;
      window = 32;
      valid = new[entries];
      cmin = new[entries];
      cmax = new[entries];
      rmin = new[entries];
      rmax = new[entries];
      tmin = new[entries];
      tmax = new[entries];
      sum_e = new[entries];
      sum_ex = new[entries];
      sum_ey = new[entries];
      size = new[entries];
      count = new[entries];
      early_toa = new[entries];
      early_row = new[entries];
      early_col = new[entries];
      any_late = new[entries];
      any_zero_den = new[entries];
      clear();
    endfunction

    // core soft reset: table and counters cleared, registers kept
    function void clear();
      foreach (valid[i]) valid[i] = 0;
      records.delete();
      records_made = 0;
      hits = 0;
      late_hits = 0;
      clusters = 0;
      rejected = 0;
      rejected_hits = 0;
      evictions = 0;
      flushes = 0;
      most_open = 0;
      missing_calibration = 0;
      overflows = 0;
    endfunction

    function void set_calibration(int index, logic [63:0] coef);
      calibration[index] = coef;
    endfunction

    function void energy_of(logic [39:0] word, output int energy, output bit zero_den);
      int index;
      index = calibration_index(word);
      if (!calibration.exists(index)) begin
        missing_calibration++;
        energy = 0;
        zero_den = 1;
        return;
      end
      hit_energy(hit_tot(word), calibration[index], energy, zero_den);
    endfunction

    function int open_entries();
      int n;
      n = 0;
      foreach (valid[i]) if (valid[i]) n++;
      return n;
    endfunction

    function bit joins(int i, int column, int row, logic [15:0] toa);
      logic [15:0] early;
      logic [15:0] late;
      early = tmin[i] - window[15:0];
      late = tmax[i] + window[15:0];
      return valid[i] && column >= cmin[i] - 1 && column <= cmax[i] + 1 && row >= rmin[i] - 1 &&
             row <= rmax[i] + 1 && diff16(toa, early) >= 0 && diff16(late, toa) >= 0;
    endfunction

    function void close(int i, bit evicted);
      longint energy;
      int flags;
      int entry_x;
      int entry_y;
      valid[i] = 0;
      clusters++;
      if (sum_e[i] > SUM_E_MASK || sum_ex[i] > SUM_MOMENT_MASK || sum_ey[i] > SUM_MOMENT_MASK) overflows++;
      energy = sum_e[i] & SUM_E_MASK;
      if (energy < longint'(e_low) || energy > longint'(e_high)) begin
        rejected++;
        rejected_hits += count[i];
        return;
      end
      flags = 0;
      if (energy == 0) begin
        flags[FLAG_ZERO_SUM] = 1;
        entry_x = 16 * early_col[i];
        entry_y = 16 * early_row[i];
      end else begin
        entry_x = entry_coordinate(sum_ex[i] & SUM_MOMENT_MASK, energy, early_col[i]);
        entry_y = entry_coordinate(sum_ey[i] & SUM_MOMENT_MASK, energy, early_row[i]);
      end
      flags[FLAG_ZERO_DEN] = any_zero_den[i];
      flags[FLAG_LATE] = any_late[i];
      flags[FLAG_EVICTED] = evicted;
      if (energy > 65535) energy = 65535;
      records.push_back(make_record(flags, size[i], int'(energy), early_toa[i], entry_y, entry_x));
      records_made++;
    endfunction

    // closes on the drain bin of a HIT or MARK beat
    function void close_passed(logic [11:0] drain);
      logic [15:0] drain_toa;
      drain_toa = {drain, 4'd0};
      for (int i = 0; i < entries; i++)
        if (valid[i] && diff16(drain_toa, tmax[i] + window[15:0]) > 0) close(i, 0);
    endfunction

    function void mark_beat(logic [11:0] drain);
      close_passed(drain);
    endfunction

    function void flush_beat();
      for (int i = 0; i < entries; i++) if (valid[i]) close(i, 0);
    endfunction

    function void hit_beat(logic [39:0] word, bit late, logic [11:0] drain);
      int column;
      int row;
      int energy;
      bit zero_den;
      logic [15:0] toa;
      int chosen;
      hits++;
      if (late) late_hits++;
      close_passed(drain);
      column = hit_column(word);
      row = hit_row(word);
      toa = hit_toa(word);
      energy_of(word, energy, zero_den);

      // lowest matching entry
      chosen = -1;
      for (int i = 0; i < entries && chosen < 0; i++) if (joins(i, column, row, toa)) chosen = i;

      if (chosen >= 0) begin
        if (column < cmin[chosen]) cmin[chosen] = column;
        if (column > cmax[chosen]) cmax[chosen] = column;
        if (row < rmin[chosen]) rmin[chosen] = row;
        if (row > rmax[chosen]) rmax[chosen] = row;
        if (diff16(toa, tmin[chosen]) < 0) tmin[chosen] = toa;
        if (diff16(toa, tmax[chosen]) > 0) tmax[chosen] = toa;
        sum_e[chosen] += longint'(energy);
        sum_ex[chosen] += longint'(energy) * column;
        sum_ey[chosen] += longint'(energy) * row;
        if (size[chosen] < SIZE_MAX) size[chosen]++;
        count[chosen]++;
        if (diff16(toa, early_toa[chosen]) < 0 ||
            (toa == early_toa[chosen] && (row < early_row[chosen] ||
             (row == early_row[chosen] && column < early_col[chosen])))) begin
          early_toa[chosen] = toa;
          early_row[chosen] = row;
          early_col[chosen] = column;
        end
        any_late[chosen] |= late;
        any_zero_den[chosen] |= zero_den;
        return;
      end

      // lowest free entry, else evict the oldest first ToA
      for (int i = 0; i < entries && chosen < 0; i++) if (!valid[i]) chosen = i;
      if (chosen < 0) begin
        chosen = 0;
        for (int i = 1; i < entries; i++) if (diff16(tmin[i], tmin[chosen]) < 0) chosen = i;
        evictions++;
        close(chosen, 1);
      end
      valid[chosen] = 1;
      cmin[chosen] = column;
      cmax[chosen] = column;
      rmin[chosen] = row;
      rmax[chosen] = row;
      tmin[chosen] = toa;
      tmax[chosen] = toa;
      sum_e[chosen] = longint'(energy);
      sum_ex[chosen] = longint'(energy) * column;
      sum_ey[chosen] = longint'(energy) * row;
      size[chosen] = 1;
      count[chosen] = 1;
      early_toa[chosen] = toa;
      early_row[chosen] = row;
      early_col[chosen] = column;
      any_late[chosen] = late;
      any_zero_den[chosen] = zero_den;
      if (open_entries() > most_open) most_open = open_entries();
    endfunction

  endclass

  // REORDER BUFFER
  // The drain is taken to keep up with the writes, so a bin is read as soon as it is the drain's
  // bin. A hit that the model calls late is late in the design only if the drain has had time to
  // get there, so tests give late hits a margin.
  class evc_reorder_model;

    evc_model sink;
    logic [39:0] bin_hit [BINS][$];
    bit bin_late [BINS][$];
    logic [11:0] drain;
    logic [11:0] newest;
    int stored;
    bit flush_due;

    function new(evc_model sink_in);
      sink = sink_in;
      stored = 0;
      flush_due = 0;
      drain = 0;
      newest = 0;
    endfunction

    function void clear();
      foreach (bin_hit[b]) begin
        bin_hit[b].delete();
        bin_late[b].delete();
      end
      stored = 0;
      flush_due = 0;
    endfunction

    function void read_bin();
      int b;
      b = int'(drain[5:0]);
      while (bin_hit[b].size() > 0) begin
        sink.hit_beat(bin_hit[b].pop_front(), bin_late[b].pop_front(), drain);
        stored--;
      end
    endfunction

    function void step();
      drain = drain + 12'd1;
      sink.mark_beat(drain);
    endfunction

    function void advance();
      forever begin
        read_bin();
        if (diff12(newest, drain) < REORDER_WINDOW) break;
        step();
      end
    endfunction

    // everything stored is read, then one flush
    function void drain_all();
      read_bin();
      while (stored > 0) begin
        step();
        read_bin();
      end
    endfunction

    function void write(logic [39:0] word);
      logic [11:0] coarse;
      int distance;
      coarse = hit_coarse(word);

      // the write side stalls until the drain has emptied the buffer
      if (stored > 0 && diff12(coarse, drain) >= BINS) drain_all();

      // an empty buffer starts a window behind the hit
      if (stored == 0) begin
        newest = coarse;
        drain = coarse - 12'(REORDER_WINDOW - 1);
      end
      distance = diff12(coarse, drain);
      if (distance < 0) begin
        bin_hit[drain[5:0]].push_back(word);
        bin_late[drain[5:0]].push_back(1);
      end else begin
        bin_hit[coarse[5:0]].push_back(word);
        bin_late[coarse[5:0]].push_back(0);
        if (diff12(coarse, newest) > 0) newest = coarse;
      end
      stored++;
      flush_due = 1;
      advance();
    endfunction

    // idle expiry: the drain passes every bin, then flushes once after hits were written
    function void idle();
      drain_all();
      if (flush_due) begin
        sink.flush_beat();
        sink.flushes++;
      end
      flush_due = 0;
    endfunction

  endclass

  // MULTISET COMPARISON
  // returns the number of mismatches and lists them in text
  function automatic int compare_records(logic [63:0] expected [$], logic [63:0] seen [$],
                                         ref string text [$]);
    int pending [logic [63:0]];
    int errors;
    errors = 0;
    foreach (expected[i]) begin
      if (pending.exists(expected[i])) pending[expected[i]]++;
      else pending[expected[i]] = 1;
    end
    foreach (seen[i]) begin
      if (pending.exists(seen[i]) && pending[seen[i]] > 0) pending[seen[i]]--;
      else begin
        errors++;
        text.push_back({"unexpected record ", record_text(seen[i])});
      end
    end
    foreach (pending[key]) begin
      if (pending[key] > 0) begin
        errors += pending[key];
        text.push_back($sformatf("missing record %s (x%0d)", record_text(key), pending[key]));
      end
    end
    return errors;
  endfunction

endpackage
