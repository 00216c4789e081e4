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
  // one per step while quotient bits shift out.
  localparam int STAGES = 6;                              // five of two steps, one of one step
  localparam int FRACTION_BITS = 4;
  localparam int LOW_BITS = ENTRY_WIDTH - FRACTION_BITS;  // dividend bits below the first remainder
  localparam logic [ENTRY_WIDTH-1:0] HALF_PIXEL = ENTRY_WIDTH'(1 << (FRACTION_BITS - 1));

  typedef struct packed {
    logic [ENERGY_WIDTH-1:0] remainder;
    logic [ENTRY_WIDTH-1:0]  shift;                   // dividend bits, then quotient bits
  } division_t;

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

  // last step, which needs no remainder
  function automatic logic [ENTRY_WIDTH-1:0] last_quotient(input division_t current, input logic [ENERGY_WIDTH-1:0] divisor);
    logic [ENERGY_WIDTH+1:0] trial;
    trial = {1'b0, current.remainder, current.shift[ENTRY_WIDTH-1]} - {2'b00, divisor};
    return {current.shift[ENTRY_WIDTH-2:0], ~trial[ENERGY_WIDTH+1]};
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

  // INPUT
  logic                   stall;
  logic                   accept;
  logic                   reject;
  division_t              first_x;
  division_t              first_y;
  side_t                  first_side;

  assign stall = record_valid & ~record_ready;
  assign closed_ready = ~stall;
  assign accept = closed_valid & ~stall;
  assign reject = (closed_sum_e < SUM_E_WIDTH'(e_low)) | (closed_sum_e > SUM_E_WIDTH'(e_high));

  assign first_x.remainder = closed_sum_ex[LOW_BITS+ENERGY_WIDTH-1:LOW_BITS];
  assign first_x.shift = {closed_sum_ex[LOW_BITS-1:0], {FRACTION_BITS{1'b0}}};
  assign first_y.remainder = closed_sum_ey[LOW_BITS+ENERGY_WIDTH-1:LOW_BITS];
  assign first_y.shift = {closed_sum_ey[LOW_BITS-1:0], {FRACTION_BITS{1'b0}}};

  assign first_side = '{
    size: closed_size,
    toa: closed_toa,
    row: closed_row,
    column: closed_column,
    evicted: closed_evicted,
    late: closed_late,
    zero_den: closed_zero_den,
    zero_sum: (closed_sum_e == '0),
    overflow_x: (closed_sum_ex[SUM_MOMENT_WIDTH-1:LOW_BITS] >= closed_sum_e),
    overflow_y: (closed_sum_ey[SUM_MOMENT_WIDTH-1:LOW_BITS] >= closed_sum_e)
  };

  // REJECT COUNTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rejected <= 1'b0;
      rejected_hits <= '0;
    end else begin
      rejected <= accept & reject;
      rejected_hits <= closed_count;
    end
  end

  // DIVISION PIPELINE
  logic                   stage_valid [STAGES];
  logic [ENERGY_WIDTH-1:0] stage_divisor [STAGES];
  division_t              stage_x [STAGES];
  division_t              stage_y [STAGES];
  side_t                  stage_side [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
        stage_divisor[k] <= '0;
        stage_x[k] <= '0;
        stage_y[k] <= '0;
        stage_side[k] <= '0;
      end
    end else if (!stall) begin
      stage_valid[0] <= closed_valid & ~reject;
      stage_divisor[0] <= closed_sum_e[ENERGY_WIDTH-1:0];
      stage_x[0] <= first_x;
      stage_y[0] <= first_y;
      stage_side[0] <= first_side;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
        stage_divisor[k] <= stage_divisor[k-1];
        stage_x[k] <= divide_step(divide_step(stage_x[k-1], stage_divisor[k-1]), stage_divisor[k-1]);
        stage_y[k] <= divide_step(divide_step(stage_y[k-1], stage_divisor[k-1]), stage_divisor[k-1]);
        stage_side[k] <= stage_side[k-1];
      end
    end
  end

  // RECORD
  logic [ENTRY_WIDTH-1:0] quotient_x;
  logic [ENTRY_WIDTH-1:0] quotient_y;
  side_t                  last_side;

  assign quotient_x = last_quotient(stage_x[STAGES-1], stage_divisor[STAGES-1]);
  assign quotient_y = last_quotient(stage_y[STAGES-1], stage_divisor[STAGES-1]);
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
