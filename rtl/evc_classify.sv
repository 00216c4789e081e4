// Energy window, centroid division and entry point of each closed cluster.
module evc_classify
  import evc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [ENERGY_WIDTH-1:0]     e_low,
  input  logic [ENERGY_WIDTH-1:0]     e_high,

  input  logic                        closed_valid,
  output logic                        closed_ready,
  input  logic [SUM_E_WIDTH-1:0]      closed_sum_e,
  input  logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ex,
  input  logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ey,
  input  logic [5:0]                  closed_size,
  input  logic [15:0]                 closed_count,
  input  logic [TOA_WIDTH-1:0]        closed_toa,
  input  logic [COORD_WIDTH-1:0]      closed_row,
  input  logic [COORD_WIDTH-1:0]      closed_column,
  input  logic                        closed_late,
  input  logic                        closed_zero_den,
  input  logic                        closed_evicted,

  output logic                        record_valid,
  input  logic                        record_ready,
  output logic [RECORD_WIDTH-1:0]     record_data,

  output logic                        rejected,
  output logic [15:0]                 rejected_hits,
  output logic                        record_written
);

  // An accepted sum_e never exceeds E_HIGH, so the divider and the energy
  // field need only ENERGY_WIDTH bits. The quotient (sum << 4) / sum_e has
  // ENTRY_WIDTH bits: the dividend bits above them form the first remainder,
  // which is below sum_e unless the quotient overflows, and the rest shift in
  // while quotient bits shift out: one in stage 1, two in each later stage.
  localparam int STAGES = 7;
  localparam int FRACTION_BITS = 4;
  localparam int LOW_BITS = ENTRY_WIDTH - FRACTION_BITS;  // dividend bits below the first remainder
  localparam int TRIAL_WIDTH = ENERGY_WIDTH + 3;
  localparam logic [ENTRY_WIDTH-1:0] HALF_PIXEL = ENTRY_WIDTH'(1 << (FRACTION_BITS - 1));

  typedef struct packed {
    logic [ENERGY_WIDTH-1:0] remainder;
    logic [ENTRY_WIDTH-1:0]  shift;                   // dividend bits, then quotient bits
  } division_t;

  typedef struct packed {
    logic [SUM_E_WIDTH-1:0]      sum_e;
    logic [SUM_MOMENT_WIDTH-1:0] sum_ex;
    logic [SUM_MOMENT_WIDTH-1:0] sum_ey;
    logic [5:0]                  size;
    logic [15:0]                 count;
    logic [TOA_WIDTH-1:0]        toa;
    logic [COORD_WIDTH-1:0]      row;
    logic [COORD_WIDTH-1:0]      column;
    logic                        late;
    logic                        zero_den;
    logic                        evicted;
  } cluster_t;

  typedef struct packed {
    logic [5:0]             size;
    logic [TOA_WIDTH-1:0]   toa;
    logic [COORD_WIDTH-1:0] row;
    logic [COORD_WIDTH-1:0] column;
    logic                   evicted;
    logic                   late;
    logic                   zero_den;
    logic                   zero_sum;
    logic                   overflow_x;               // quotient above ENTRY_WIDTH bits
    logic                   overflow_y;
  } side_t;

  // one restoring step
  function automatic division_t divide_step(input division_t current, input logic [ENERGY_WIDTH-1:0] divisor);
    division_t               next;
    logic [ENERGY_WIDTH+1:0] trial;
    logic                    fits;
    trial = {1'b0, current.remainder, current.shift[ENTRY_WIDTH-1]} - {2'b00, divisor};
    fits = ~trial[ENERGY_WIDTH+1];
    next.remainder = fits ? trial[ENERGY_WIDTH-1:0] : {current.remainder[ENERGY_WIDTH-2:0], current.shift[ENTRY_WIDTH-1]};
    next.shift = {current.shift[ENTRY_WIDTH-2:0], fits};
    return next;
  endfunction

  // Two restoring steps at once: the three multiples of the divisor are tried
  // side by side and the largest that fits is taken. This equals two chained
  // steps while the remainder is below the divisor, and the result is
  // discarded by the overflow flag where it is not.
  function automatic division_t divide_pair(input division_t current, input logic [ENERGY_WIDTH-1:0] divisor,
                                            input logic [ENERGY_WIDTH+1:0] triple_divisor);
    division_t              next;
    logic [TRIAL_WIDTH-1:0] partial;
    logic [TRIAL_WIDTH-1:0] single;
    logic [TRIAL_WIDTH-1:0] double;
    logic [TRIAL_WIDTH-1:0] triple;
    partial = {1'b0, current.remainder, current.shift[ENTRY_WIDTH-1:ENTRY_WIDTH-2]};
    single = partial - TRIAL_WIDTH'(divisor);
    double = partial - TRIAL_WIDTH'({divisor, 1'b0});
    triple = partial - TRIAL_WIDTH'(triple_divisor);
    if (!triple[TRIAL_WIDTH-1]) begin
      next.remainder = triple[ENERGY_WIDTH-1:0];
      next.shift = {current.shift[ENTRY_WIDTH-3:0], 2'd3};
    end else if (!double[TRIAL_WIDTH-1]) begin
      next.remainder = double[ENERGY_WIDTH-1:0];
      next.shift = {current.shift[ENTRY_WIDTH-3:0], 2'd2};
    end else if (!single[TRIAL_WIDTH-1]) begin
      next.remainder = single[ENERGY_WIDTH-1:0];
      next.shift = {current.shift[ENTRY_WIDTH-3:0], 2'd1};
    end else begin
      next.remainder = partial[ENERGY_WIDTH-1:0];
      next.shift = {current.shift[ENTRY_WIDTH-3:0], 2'd0};
    end
    return next;
  endfunction

  // clamp toward the earliest pixel's centre within half a pixel
  function automatic logic [ENTRY_WIDTH-1:0] entry_point(input logic [ENTRY_WIDTH-1:0] quotient, input logic overflow,
                                                         input logic [COORD_WIDTH-1:0] pixel, input logic zero_sum);
    logic [ENTRY_WIDTH-1:0] centre;
    logic [ENTRY_WIDTH-1:0] low;
    logic [ENTRY_WIDTH-1:0] high;
    logic [ENTRY_WIDTH-1:0] centroid;
    centre = {pixel, {FRACTION_BITS{1'b0}}};
    low = (pixel == '0) ? '0 : centre - HALF_PIXEL;
    high = centre + HALF_PIXEL;
    centroid = overflow ? '1 : quotient;
    if (zero_sum) begin
      return centre;
    end else if (centroid < low) begin
      return low;
    end else if (centroid > high) begin
      return high;
    end
    return centroid;
  endfunction

  // INPUT REGISTER
  // The cluster is taken into flops as the table presents it, so that the
  // table's readout and the window and overflow compares fall in separate cycles.
  logic                   stall;
  logic                   taken_valid;
  cluster_t               taken;

  assign stall = record_valid & ~record_ready;
  assign closed_ready = ~stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
      taken <= '0;
    end else if (!stall) begin
      taken_valid <= closed_valid;
      taken <= '{
        sum_e: closed_sum_e,
        sum_ex: closed_sum_ex,
        sum_ey: closed_sum_ey,
        size: closed_size,
        count: closed_count,
        toa: closed_toa,
        row: closed_row,
        column: closed_column,
        late: closed_late,
        zero_den: closed_zero_den,
        evicted: closed_evicted
      };
    end
  end

  // WINDOW AND FIRST REMAINDER
  logic                   accept;
  logic                   reject;
  division_t              first_x;
  division_t              first_y;
  side_t                  first_side;

  assign accept = taken_valid & ~stall;
  assign reject = (taken.sum_e < SUM_E_WIDTH'(e_low)) | (taken.sum_e > SUM_E_WIDTH'(e_high));

  assign first_x.remainder = taken.sum_ex[LOW_BITS+ENERGY_WIDTH-1:LOW_BITS];
  assign first_x.shift = {taken.sum_ex[LOW_BITS-1:0], {FRACTION_BITS{1'b0}}};
  assign first_y.remainder = taken.sum_ey[LOW_BITS+ENERGY_WIDTH-1:LOW_BITS];
  assign first_y.shift = {taken.sum_ey[LOW_BITS-1:0], {FRACTION_BITS{1'b0}}};

  assign first_side = '{
    size: taken.size,
    toa: taken.toa,
    row: taken.row,
    column: taken.column,
    evicted: taken.evicted,
    late: taken.late,
    zero_den: taken.zero_den,
    zero_sum: (taken.sum_e == '0),
    overflow_x: (taken.sum_ex[SUM_MOMENT_WIDTH-1:LOW_BITS] >= taken.sum_e),
    overflow_y: (taken.sum_ey[SUM_MOMENT_WIDTH-1:LOW_BITS] >= taken.sum_e)
  };

  // REJECT COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected <= 1'b0;
      rejected_hits <= '0;
    end else begin
      rejected <= accept & reject;
      rejected_hits <= taken.count;
    end
  end

  // DIVISION PIPELINE
  // Stage 1 takes one quotient bit and forms three times the divisor for the
  // stages after it, which then take two bits each.
  logic [STAGES-1:0]       stage_valid;
  logic [ENERGY_WIDTH-1:0] stage_divisor [STAGES];
  logic [ENERGY_WIDTH+1:0] stage_triple [1:STAGES-2];
  division_t               stage_x [STAGES];
  division_t               stage_y [STAGES];
  side_t                   stage_side [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
        stage_divisor[k] <= '0;
        stage_x[k] <= '0;
        stage_y[k] <= '0;
        stage_side[k] <= '0;
      end
      for (int k = 1; k < STAGES - 1; k++) begin
        stage_triple[k] <= '0;
      end
    end else if (!stall) begin
      stage_valid[0] <= taken_valid & ~reject;
      stage_divisor[0] <= taken.sum_e[ENERGY_WIDTH-1:0];
      stage_x[0] <= first_x;
      stage_y[0] <= first_y;
      stage_side[0] <= first_side;

      stage_triple[1] <= {1'b0, stage_divisor[0], 1'b0} + (ENERGY_WIDTH + 2)'(stage_divisor[0]);
      stage_x[1] <= divide_step(stage_x[0], stage_divisor[0]);
      stage_y[1] <= divide_step(stage_y[0], stage_divisor[0]);

      for (int k = 2; k < STAGES; k++) begin
        stage_x[k] <= divide_pair(stage_x[k-1], stage_divisor[k-1], stage_triple[k-1]);
        stage_y[k] <= divide_pair(stage_y[k-1], stage_divisor[k-1], stage_triple[k-1]);
      end
      for (int k = 2; k < STAGES - 1; k++) begin
        stage_triple[k] <= stage_triple[k-1];
      end

      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_divisor[k] <= stage_divisor[k-1];
        stage_side[k] <= stage_side[k-1];
      end
    end
  end

  // RECORD
  logic [ENTRY_WIDTH-1:0]  quotient_x;
  logic [ENTRY_WIDTH-1:0]  quotient_y;
  logic [ENERGY_WIDTH-1:0] unused_remainder_x;
  logic [ENERGY_WIDTH-1:0] unused_remainder_y;
  side_t                   last_side;

  assign {unused_remainder_x, quotient_x} = stage_x[STAGES-1];
  assign {unused_remainder_y, quotient_y} = stage_y[STAGES-1];
  assign last_side = stage_side[STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_data <= '0;
    end else if (!stall) begin
      record_valid <= stage_valid[STAGES-1];
      record_data <= {
        last_side.evicted,
        last_side.late,
        last_side.zero_den,
        last_side.zero_sum,
        last_side.size,
        stage_divisor[STAGES-1],
        last_side.toa,
        entry_point(quotient_y, last_side.overflow_y, last_side.row, last_side.zero_sum),
        entry_point(quotient_x, last_side.overflow_x, last_side.column, last_side.zero_sum)
      };
    end
  end

  assign record_written = record_valid & record_ready;

endmodule
