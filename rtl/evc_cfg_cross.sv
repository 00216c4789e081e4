// Core side of the ring handshake with the core registers, counters and calibration access.
module evc_cfg_cross
  import evc_pkg::*;
(
  input  logic        clk,
  input  logic        chip_rst_n,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic        core_write,
  input  logic        core_cal,
  input  logic [12:0] core_addr,
  input  logic [63:0] core_wdata,
  output logic        core_ack,
  output logic [63:0] core_rdata,

  output logic [15:0] e_low,
  output logic [15:0] e_high,
  output logic [15:0] cluster_window,

  input  logic        count_hits_in,
  input  logic        count_hits_late,
  input  logic        count_records,
  input  logic        count_rejected,
  input  logic [15:0] rejected_hits,
  input  logic        count_evictions,
  input  logic        count_flushes,

  output logic        cal_req,
  output logic        cal_write,
  output logic [12:0] cal_index,
  output logic [63:0] cal_wdata,
  input  logic        cal_ack,
  input  logic [63:0] cal_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CALIBRATION,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          req_sync;
  logic          access_write;
  logic          access_cal;
  logic [12:0]   access_addr;
  logic [63:0]   access_data;   // write data, then read result
  logic [31:0]   read_value;
  logic          register_write;
  logic [31:0]   hits_in;
  logic [31:0]   hits_late;
  logic [31:0]   records;
  logic [31:0]   rejected;
  logic [31:0]   rejected_hit_sum;
  logic [31:0]   evictions;
  logic [31:0]   flushes;
  logic          hits_in_pulse;
  logic          hits_late_pulse;
  logic          records_pulse;
  logic          rejected_pulse;
  logic [15:0]   rejected_hits_addend;
  logic          evictions_pulse;
  logic          flushes_pulse;

  // HANDSHAKE
  // The payload is held by the ring while its request is high, and is taken into core flops
  // once the synchronized request is seen.
  evc_sync u_req_sync (
    .clk(clk),
    .rst_n(chip_rst_n),
    .d(core_req),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      cal_req <= 1'b0;
      access_write <= 1'b0;
      access_cal <= 1'b0;
      access_addr <= '0;
      access_data <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= EXECUTE;
            access_write <= core_write;
            access_cal <= core_cal;
            access_addr <= core_addr;
            access_data <= core_wdata;
          end
        end
        EXECUTE: begin
          if (access_cal) begin
            state <= CALIBRATION;
            cal_req <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            core_ack <= 1'b1;
            if (!access_write) begin
              access_data <= {32'd0, read_value};
            end
          end
        end
        CALIBRATION: begin
          if (cal_ack) begin
            state <= ACKNOWLEDGE;
            cal_req <= 1'b0;
            core_ack <= 1'b1;
            if (!access_write) begin
              access_data <= cal_rdata;
            end
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            core_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  assign core_rdata = access_data;
  assign cal_write = access_write;
  assign cal_index = access_addr;
  assign cal_wdata = access_data;

  // CORE REGISTERS
  assign register_write = (state == EXECUTE) & access_write & ~access_cal;

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      e_low <= '0;
      e_high <= E_HIGH_RESET;
      cluster_window <= CLUSTER_WINDOW_RESET;
    end else if (register_write) begin
      case (access_addr)
        CORE_E_LOW: e_low <= access_data[15:0];
        CORE_E_HIGH: e_high <= access_data[15:0];
        CORE_CLUSTER_WINDOW: cluster_window <= access_data[15:0];
        default: ;
      endcase
    end
  end

  // COUNTERS
  // The count pulses are taken into flops first, so that no 32-bit carry sits
  // behind the logic that makes them. A count shows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_in_pulse <= 1'b0;
      hits_late_pulse <= 1'b0;
      records_pulse <= 1'b0;
      rejected_pulse <= 1'b0;
      rejected_hits_addend <= '0;
      evictions_pulse <= 1'b0;
      flushes_pulse <= 1'b0;
    end else begin
      hits_in_pulse <= count_hits_in;
      hits_late_pulse <= count_hits_late;
      records_pulse <= count_records;
      rejected_pulse <= count_rejected;
      rejected_hits_addend <= count_rejected ? rejected_hits : 16'd0;
      evictions_pulse <= count_evictions;
      flushes_pulse <= count_flushes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_in <= '0;
      hits_late <= '0;
      records <= '0;
      rejected <= '0;
      rejected_hit_sum <= '0;
      evictions <= '0;
      flushes <= '0;
    end else begin
      hits_in <= hits_in + {31'd0, hits_in_pulse};
      hits_late <= hits_late + {31'd0, hits_late_pulse};
      records <= records + {31'd0, records_pulse};
      rejected <= rejected + {31'd0, rejected_pulse};
      rejected_hit_sum <= rejected_hit_sum + {16'd0, rejected_hits_addend};
      evictions <= evictions + {31'd0, evictions_pulse};
      flushes <= flushes + {31'd0, flushes_pulse};
    end
  end

  // READ MUX
  always_comb begin
    case (access_addr)
      CORE_E_LOW: read_value = {16'd0, e_low};
      CORE_E_HIGH: read_value = {16'd0, e_high};
      CORE_CLUSTER_WINDOW: read_value = {16'd0, cluster_window};
      CORE_HITS_IN: read_value = hits_in;
      CORE_HITS_LATE: read_value = hits_late;
      CORE_RECORDS: read_value = records;
      CORE_REJECTED: read_value = rejected;
      CORE_REJECTED_HITS: read_value = rejected_hit_sum;
      CORE_EVICTIONS: read_value = evictions;
      CORE_FLUSHES: read_value = flushes;
      default: read_value = '0;
    endcase
  end

endmodule
