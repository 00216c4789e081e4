// Converts a calibrated hit's time over threshold into energy and its moments.
module evc_energy
  import evc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     calib_valid,
  output logic                     calib_ready,
  input  logic [1:0]               calib_kind,
  input  logic                     calib_late,
  input  logic [COARSE_WIDTH-1:0]  calib_drain,
  input  logic [HIT_WIDTH-1:0]     calib_hit,
  input  logic [63:0]              calib_coef,

  output logic                     energy_valid,
  input  logic                     energy_ready,
  output logic [1:0]               energy_kind,
  output logic                     energy_late,
  output logic [COARSE_WIDTH-1:0]  energy_drain,
  output logic [COORD_WIDTH-1:0]   energy_column,
  output logic [COORD_WIDTH-1:0]   energy_row,
  output logic [TOA_WIDTH-1:0]     energy_toa,
  output logic [ENERGY_WIDTH-1:0]  energy_value,
  output logic [MOMENT_WIDTH-1:0]  energy_ex,
  output logic [MOMENT_WIDTH-1:0]  energy_ey,
  output logic                     energy_zero_den
);

  localparam int DIVIDE_STAGES = 8;
  localparam int DIVIDEND_WIDTH = 16;
  localparam int DIVISOR_WIDTH = TOT_WIDTH;
  localparam int BASE_WIDTH = 20;
  localparam int SCALE_SHIFT = 8;
  localparam int PARTIAL_BITS = TOT_WIDTH / 2;          // ToT bits per partial product
  localparam int PARTIAL_WIDTH = 16 + PARTIAL_BITS;
  localparam int SCALED_WIDTH = BASE_WIDTH + SCALE_SHIFT;
  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 3;

  typedef struct packed {
    logic [1:0]              kind;
    logic                    late;
    logic [COARSE_WIDTH-1:0] drain;
    logic [COORD_WIDTH-1:0]  column;
    logic [COORD_WIDTH-1:0]  row;
    logic [TOA_WIDTH-1:0]    toa;
  } beat_t;

  // Two restoring steps on magnitudes, returning {quotient bits, remainder}. The three
  // multiples of the divisor are tried side by side and the largest that fits is taken,
  // which equals two chained steps while the remainder is below the divisor.
  function automatic logic [DIVISOR_WIDTH+1:0] divide_pair(
    input logic [DIVISOR_WIDTH-1:0] remainder,
    input logic [1:0]               dividend_bits,
    input logic [DIVISOR_WIDTH-1:0] divisor
  );
    logic [TRIAL_WIDTH-1:0] partial;
    logic [TRIAL_WIDTH-1:0] single;
    logic [TRIAL_WIDTH-1:0] double;
    logic [TRIAL_WIDTH-1:0] triple;
    partial = {1'b0, remainder, dividend_bits};
    single = partial - TRIAL_WIDTH'(divisor);
    double = partial - TRIAL_WIDTH'({divisor, 1'b0});
    triple = partial - TRIAL_WIDTH'({divisor, 1'b0}) - TRIAL_WIDTH'(divisor);
    if (!triple[TRIAL_WIDTH-1]) begin
      return {2'd3, triple[DIVISOR_WIDTH-1:0]};
    end else if (!double[TRIAL_WIDTH-1]) begin
      return {2'd2, double[DIVISOR_WIDTH-1:0]};
    end else if (!single[TRIAL_WIDTH-1]) begin
      return {2'd1, single[DIVISOR_WIDTH-1:0]};
    end
    return {2'd0, partial[DIVISOR_WIDTH-1:0]};
  endfunction

  logic advance;

  // FRONT STAGE
  logic [TOT_WIDTH-1:0]      tot;
  logic [15:0]               coef_c0;
  logic [15:0]               coef_c1;
  logic [15:0]               coef_c2;
  logic [15:0]               coef_c3;
  logic                      den_positive;

  logic                      front_valid;
  beat_t                     front_beat;
  logic                      front_force_zero;   // energy is forced to 0
  logic                      front_zero_den;
  logic                      front_negative;     // sign of c2
  logic [DIVIDEND_WIDTH-1:0] front_dividend;
  logic [DIVISOR_WIDTH-1:0]  front_divisor;
  logic [15:0]               front_offset;       // c0
  logic [PARTIAL_WIDTH-1:0]  front_low_product;  // c1 * T[4:0]
  logic [PARTIAL_WIDTH-1:0]  front_high_product; // c1 * T[9:5]

  // DIVIDER STAGES
  logic [DIVIDE_STAGES-1:0]  divide_valid;
  beat_t                     divide_beat [DIVIDE_STAGES];
  logic [DIVIDE_STAGES-1:0]  divide_force_zero;
  logic [DIVIDE_STAGES-1:0]  divide_zero_den;
  logic [DIVIDE_STAGES-1:0]  divide_negative;
  logic [BASE_WIDTH-1:0]     divide_base [DIVIDE_STAGES];
  logic [DIVIDEND_WIDTH-1:0] divide_shift [DIVIDE_STAGES];        // dividend bits left, quotient bits below
  logic [DIVISOR_WIDTH-1:0]  divide_remainder [DIVIDE_STAGES-1];
  logic [DIVISOR_WIDTH-1:0]  divide_divisor [DIVIDE_STAGES-1];

  // SUM STAGE
  logic [BASE_WIDTH-1:0]     base;
  logic [SCALE_SHIFT-1:0]    unused_fraction;
  logic [BASE_WIDTH-1:0]     quotient;           // ones' complement when negative
  logic [BASE_WIDTH-1:0]     total;
  logic [ENERGY_WIDTH-1:0]   clamped;

  logic                      sum_valid;
  beat_t                     sum_beat;
  logic [ENERGY_WIDTH-1:0]   sum_energy;
  logic                      sum_zero_den;

  // MOMENT STAGE AND SKID
  logic                      moment_valid;
  beat_t                     moment_beat;
  logic [ENERGY_WIDTH-1:0]   moment_energy;
  logic [MOMENT_WIDTH-1:0]   moment_x;
  logic [MOMENT_WIDTH-1:0]   moment_y;
  logic                      moment_zero_den;
  logic                      output_load;
  logic                      skid_load;

  logic                      skid_valid;
  beat_t                     skid_beat;
  logic [ENERGY_WIDTH-1:0]   skid_energy;
  logic [MOMENT_WIDTH-1:0]   skid_ex;
  logic [MOMENT_WIDTH-1:0]   skid_ey;
  logic                      skid_zero_den;

  // Every stage moves while the skid register is empty, so the ready seen upstream comes
  // straight from a flop and the downstream ready only reaches the last two registers.
  assign advance = !skid_valid;
  assign calib_ready = advance;

  // FRONT STAGE
  assign tot = calib_hit[25:16];
  assign coef_c0 = calib_coef[15:0];
  assign coef_c1 = calib_coef[31:16];
  assign coef_c2 = calib_coef[47:32];
  assign coef_c3 = calib_coef[63:48];
  assign den_positive = coef_c3 < 16'(tot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
      front_beat <= '0;
      front_force_zero <= 1'b1;
      front_zero_den <= 1'b0;
      front_negative <= 1'b0;
      front_dividend <= '0;
      front_divisor <= '0;
      front_offset <= '0;
      front_low_product <= '0;
      front_high_product <= '0;
    end else if (advance) begin
      front_valid <= calib_valid;
      front_beat.kind <= calib_kind;
      front_beat.late <= calib_late;
      front_beat.drain <= calib_drain;
      front_beat.column <= calib_hit[39:33];
      front_beat.row <= calib_hit[32:26];
      front_beat.toa <= calib_hit[15:0];
      front_force_zero <= calib_kind != KIND_HIT || !den_positive;
      front_zero_den <= calib_kind == KIND_HIT && !den_positive;
      front_negative <= coef_c2[15];
      front_dividend <= coef_c2[15] ? -coef_c2 : coef_c2;
      front_divisor <= tot - coef_c3[DIVISOR_WIDTH-1:0];
      front_offset <= coef_c0;
      front_low_product <= coef_c1 * tot[PARTIAL_BITS-1:0];
      front_high_product <= coef_c1 * tot[TOT_WIDTH-1:PARTIAL_BITS];
    end
  end

  // The base c0 + ((c1 * T) >> 8) is summed whole and shifted once, which gives the
  // same floor as shifting the product alone, because c0 takes no fraction bits.
  assign {base, unused_fraction} = {BASE_WIDTH'(signed'(front_offset)), SCALE_SHIFT'(0)}
                                 + SCALED_WIDTH'(front_low_product)
                                 + SCALED_WIDTH'({front_high_product, PARTIAL_BITS'(0)});

  // DIVIDER STAGES
  // Two quotient bits per stage. When den <= 0 the divisor is meaningless and the result is
  // discarded by the force to zero.
  for (genvar stage = 0; stage < DIVIDE_STAGES; stage++) begin : divide
    logic                      source_valid;
    beat_t                     source_beat;
    logic                      source_force_zero;
    logic                      source_zero_den;
    logic                      source_negative;
    logic [BASE_WIDTH-1:0]     source_base;
    logic [DIVIDEND_WIDTH-1:0] source_shift;
    logic [DIVISOR_WIDTH-1:0]  source_remainder;
    logic [DIVISOR_WIDTH-1:0]  source_divisor;
    logic [DIVISOR_WIDTH+1:0]  step;

    if (stage == 0) begin : from_front
      assign source_valid = front_valid;
      assign source_beat = front_beat;
      assign source_force_zero = front_force_zero;
      assign source_zero_den = front_zero_den;
      assign source_negative = front_negative;
      assign source_base = base;
      assign source_shift = front_dividend;
      assign source_remainder = '0;
      assign source_divisor = front_divisor;
    end else begin : from_divide
      assign source_valid = divide_valid[stage-1];
      assign source_beat = divide_beat[stage-1];
      assign source_force_zero = divide_force_zero[stage-1];
      assign source_zero_den = divide_zero_den[stage-1];
      assign source_negative = divide_negative[stage-1];
      assign source_base = divide_base[stage-1];
      assign source_shift = divide_shift[stage-1];
      assign source_remainder = divide_remainder[stage-1];
      assign source_divisor = divide_divisor[stage-1];
    end

    assign step = divide_pair(source_remainder, source_shift[DIVIDEND_WIDTH-1:DIVIDEND_WIDTH-2], source_divisor);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divide_valid[stage] <= 1'b0;
        divide_beat[stage] <= '0;
        divide_force_zero[stage] <= 1'b1;
        divide_zero_den[stage] <= 1'b0;
        divide_negative[stage] <= 1'b0;
        divide_base[stage] <= '0;
        divide_shift[stage] <= '0;
      end else if (advance) begin
        divide_valid[stage] <= source_valid;
        divide_beat[stage] <= source_beat;
        divide_force_zero[stage] <= source_force_zero;
        divide_zero_den[stage] <= source_zero_den;
        divide_negative[stage] <= source_negative;
        divide_base[stage] <= source_base;
        divide_shift[stage] <= {source_shift[DIVIDEND_WIDTH-3:0], step[DIVISOR_WIDTH+1:DIVISOR_WIDTH]};
      end
    end

    // The last stage keeps only the quotient
    if (stage < DIVIDE_STAGES - 1) begin : carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          divide_remainder[stage] <= '0;
          divide_divisor[stage] <= '0;
        end else if (advance) begin
          divide_remainder[stage] <= step[DIVISOR_WIDTH-1:0];
          divide_divisor[stage] <= source_divisor;
        end
      end
    end else begin : last
      logic [DIVISOR_WIDTH-1:0] unused_remainder;
      assign unused_remainder = step[DIVISOR_WIDTH-1:0];
    end
  end

  // SUM AND CLAMP
  // A negative quotient is added as its complement plus one, so the sign costs no carry of its own
  assign quotient = {BASE_WIDTH{divide_negative[DIVIDE_STAGES-1]}} ^ BASE_WIDTH'(divide_shift[DIVIDE_STAGES-1]);
  assign total = divide_base[DIVIDE_STAGES-1] + quotient + BASE_WIDTH'(divide_negative[DIVIDE_STAGES-1]);

  always_comb begin
    if (divide_force_zero[DIVIDE_STAGES-1] || total[BASE_WIDTH-1]) begin
      clamped = '0;
    end else if (total[BASE_WIDTH-2:ENERGY_WIDTH] != '0) begin
      clamped = '1;
    end else begin
      clamped = total[ENERGY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_beat <= '0;
      sum_energy <= '0;
      sum_zero_den <= 1'b0;
    end else if (advance) begin
      sum_valid <= divide_valid[DIVIDE_STAGES-1];
      sum_beat <= divide_beat[DIVIDE_STAGES-1];
      sum_energy <= clamped;
      sum_zero_den <= divide_zero_den[DIVIDE_STAGES-1];
    end
  end

  // MOMENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moment_valid <= 1'b0;
      moment_beat <= '0;
      moment_energy <= '0;
      moment_x <= '0;
      moment_y <= '0;
      moment_zero_den <= 1'b0;
    end else if (advance) begin
      moment_valid <= sum_valid;
      moment_beat <= sum_beat;
      moment_energy <= sum_energy;
      moment_x <= sum_energy * sum_beat.column;
      moment_y <= sum_energy * sum_beat.row;
      moment_zero_den <= sum_zero_den;
    end
  end

  // OUTPUT
  // The output takes the moment stage while it moves, or the skid once the output drains
  assign output_load = advance ? !energy_valid || energy_ready : energy_ready;
  assign skid_load = advance && energy_valid && !energy_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_kind <= KIND_HIT;
      energy_late <= 1'b0;
      energy_drain <= '0;
      energy_column <= '0;
      energy_row <= '0;
      energy_toa <= '0;
      energy_value <= '0;
      energy_ex <= '0;
      energy_ey <= '0;
      energy_zero_den <= 1'b0;
    end else if (output_load) begin
      if (advance) begin
        energy_valid <= moment_valid;
        energy_kind <= moment_beat.kind;
        energy_late <= moment_beat.late;
        energy_drain <= moment_beat.drain;
        energy_column <= moment_beat.column;
        energy_row <= moment_beat.row;
        energy_toa <= moment_beat.toa;
        energy_value <= moment_energy;
        energy_ex <= moment_x;
        energy_ey <= moment_y;
        energy_zero_den <= moment_zero_den;
      end else begin
        energy_valid <= 1'b1;
        energy_kind <= skid_beat.kind;
        energy_late <= skid_beat.late;
        energy_drain <= skid_beat.drain;
        energy_column <= skid_beat.column;
        energy_row <= skid_beat.row;
        energy_toa <= skid_beat.toa;
        energy_value <= skid_energy;
        energy_ex <= skid_ex;
        energy_ey <= skid_ey;
        energy_zero_den <= skid_zero_den;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= moment_valid;
    end else if (energy_ready) begin
      skid_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat <= '0;
      skid_energy <= '0;
      skid_ex <= '0;
      skid_ey <= '0;
      skid_zero_den <= 1'b0;
    end else if (skid_load) begin
      skid_beat <= moment_beat;
      skid_energy <= moment_energy;
      skid_ex <= moment_x;
      skid_ey <= moment_y;
      skid_zero_den <= moment_zero_den;
    end
  end

endmodule
