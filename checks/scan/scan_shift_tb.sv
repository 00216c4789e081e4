`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 256;   // compared past the longest chain
  localparam int MINIMUM_OVERLAP = 32;

  // SHIFT CLOCK
  // Every domain shifts on one 40 ns clock, as in the shift mode's constraints.
  logic shift_clock = 1'b0;
  logic rst_n = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic [31:0] evt_data;
  logic evt_valid;
  logic evt_last;
  logic cfg_sdo;
  logic [3:0] hit_ready;

  always #20.0 shift_clock = ~shift_clock;

  // DESIGN
  argun_evc dut (
    .clk_core(shift_clock),
    .clk_ro(shift_clock),
    .clk_tx(shift_clock),
    .clk_cfg(shift_clock),
    .rst_n(rst_n),
    .hit0_data(40'd0),
    .hit0_valid(1'b0),
    .hit0_ready(hit_ready[0]),
    .hit1_data(40'd0),
    .hit1_valid(1'b0),
    .hit1_ready(hit_ready[1]),
    .hit2_data(40'd0),
    .hit2_valid(1'b0),
    .hit2_ready(hit_ready[2]),
    .hit3_data(40'd0),
    .hit3_valid(1'b0),
    .hit3_ready(hit_ready[3]),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(1'b0),
    .cfg_sdi(1'b0),
    .cfg_stb(1'b0),
    .cfg_sdo(cfg_sdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  // Each chain has a generator of its own, so that crossed chains cannot match
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  int length [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  // Finds the delay at which a chain's output follows its input, for the report
  function automatic int found_length(int chain, bit inverted);
    int total = seen[chain].size();
    for (int delay = 1; delay <= total - MINIMUM_OVERLAP; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle < total && match; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - delay] ^ inverted)) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SHIFT
  int cycles = 0;
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_f491 * (chain + 1);
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", chain, chain);
        $fatal(1);
      end
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += EXTRA_BITS;

    // Every flop is reset through rst_n, which test mode gives to all of them
    repeat (2) @(negedge shift_clock);
    rst_n = 1'b1;
    repeat (2) @(negedge shift_clock);

    // At the cycle-th falling edge, scan_out holds the bit sent length cycles earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // COMPARE
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first_wrong;
      int straight;
      int inverted;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] != sent[chain][cycle - length[chain]]) begin
          wrong++;
          if (first_wrong < 0) first_wrong = cycle - length[chain];
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits passed unchanged", chain, length[chain],
                 cycles - length[chain]);
      end else begin
        straight = found_length(chain, 1'b0);
        inverted = found_length(chain, 1'b1);
        failures++;
        $display("SCAN chain %0d: %0d of %0d bits wrong, the first at bit %0d", chain, wrong,
                 cycles - length[chain], first_wrong);
        if (straight > 0) begin
          $display("SCAN chain %0d: shifts through %0d flops, expected %0d", chain, straight,
                   length[chain]);
        end else if (inverted > 0) begin
          $display("SCAN chain %0d: inverts, through %0d flops, expected %0d", chain, inverted,
                   length[chain]);
        end else begin
          $display("SCAN chain %0d: the output follows the input at no delay", chain);
        end
      end
    end

    if (failures > 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
