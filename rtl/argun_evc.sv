// Energy-filtered electron event classifier for one half of the pixel matrix.
module argun_evc
  import evc_pkg::*;
#(
  parameter int CLUSTER_ENTRIES = 16
) (
  // CLOCKS AND RESET
  input  logic        clk_core,
  input  logic        clk_ro,
  input  logic        clk_tx,
  input  logic        clk_cfg,
  input  logic        rst_n,

  // HIT PORTS
  input  logic [39:0] hit0_data,
  input  logic        hit0_valid,
  output logic        hit0_ready,
  input  logic [39:0] hit1_data,
  input  logic        hit1_valid,
  output logic        hit1_ready,
  input  logic [39:0] hit2_data,
  input  logic        hit2_valid,
  output logic        hit2_ready,
  input  logic [39:0] hit3_data,
  input  logic        hit3_valid,
  output logic        hit3_ready,

  // SERIALIZER
  output logic [31:0] evt_data,
  output logic        evt_valid,
  output logic        evt_last,
  input  logic        evt_ready,

  // REGISTER RING
  input  logic        cfg_sdi,
  input  logic        cfg_stb,
  output logic        cfg_sdo,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_gclk;
  logic core_chip_rst_n;
  logic core_rst_n;
  logic ro_chip_rst_n;
  logic hit_port_open;
  logic tx_chip_rst_n;
  logic tx_rst_n;
  logic cfg_chip_rst_n;
  logic cfg_rst_n;

  logic core_clk_en;
  logic soft_rst_core;
  logic soft_rst_ro;
  logic soft_rst_tx;
  logic soft_rst_cfg;
  logic access_pending;

  evc_clock_reset u_clock_reset (
    .clk_core(clk_core),
    .clk_ro(clk_ro),
    .clk_tx(clk_tx),
    .clk_cfg(clk_cfg),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_clk_en(core_clk_en),
    .soft_rst_core(soft_rst_core),
    .soft_rst_ro(soft_rst_ro),
    .soft_rst_tx(soft_rst_tx),
    .soft_rst_cfg(soft_rst_cfg),
    .access_pending(access_pending),
    .core_gclk(core_gclk),
    .core_chip_rst_n(core_chip_rst_n),
    .core_rst_n(core_rst_n),
    .ro_chip_rst_n(ro_chip_rst_n),
    .hit_port_open(hit_port_open),
    .tx_chip_rst_n(tx_chip_rst_n),
    .tx_rst_n(tx_rst_n),
    .cfg_chip_rst_n(cfg_chip_rst_n),
    .cfg_rst_n(cfg_rst_n)
  );

  // REGISTER RING
  logic        core_req;
  logic        core_write;
  logic        core_cal;
  logic [12:0] core_addr;
  logic [63:0] core_wdata;
  logic        core_ack;
  logic [63:0] core_rdata;

  evc_ring u_ring (
    .clk_cfg(clk_cfg),
    .cfg_chip_rst_n(cfg_chip_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .cfg_sdi(cfg_sdi),
    .cfg_stb(cfg_stb),
    .cfg_sdo(cfg_sdo),
    .core_clk_en(core_clk_en),
    .soft_rst_core(soft_rst_core),
    .soft_rst_ro(soft_rst_ro),
    .soft_rst_tx(soft_rst_tx),
    .soft_rst_cfg(soft_rst_cfg),
    .access_pending(access_pending),
    .core_req(core_req),
    .core_write(core_write),
    .core_cal(core_cal),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata)
  );

  // CORE REGISTERS AND COUNTERS
  logic [15:0] e_low;
  logic [15:0] e_high;
  logic [15:0] cluster_window;
  logic        hit_taken;
  logic        late_pulse;
  logic        flush_pulse;
  logic        record_written;
  logic        rejected;
  logic [15:0] rejected_hits;
  logic        eviction;
  logic        cal_req;
  logic        cal_write;
  logic [12:0] cal_index;
  logic [63:0] cal_wdata;
  logic        cal_ack;
  logic [63:0] cal_rdata;

  evc_cfg_cross u_cfg_cross (
    .clk(core_gclk),
    .chip_rst_n(core_chip_rst_n),
    .rst_n(core_rst_n),
    .core_req(core_req),
    .core_write(core_write),
    .core_cal(core_cal),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_ack(core_ack),
    .core_rdata(core_rdata),
    .e_low(e_low),
    .e_high(e_high),
    .cluster_window(cluster_window),
    .count_hits_in(hit_taken),
    .count_hits_late(late_pulse),
    .count_records(record_written),
    .count_rejected(rejected),
    .rejected_hits(rejected_hits),
    .count_evictions(eviction),
    .count_flushes(flush_pulse),
    .cal_req(cal_req),
    .cal_write(cal_write),
    .cal_index(cal_index),
    .cal_wdata(cal_wdata),
    .cal_ack(cal_ack),
    .cal_rdata(cal_rdata)
  );

  // HIT FIFOS
  logic [3:0][HIT_WIDTH-1:0] port_data;
  logic [3:0]                port_valid;
  logic [3:0]                port_ready;
  logic [3:0][HIT_WIDTH-1:0] head_data;
  logic [3:0]                head_valid;
  logic [3:0]                head_ready;

  assign port_data[0] = hit0_data;
  assign port_data[1] = hit1_data;
  assign port_data[2] = hit2_data;
  assign port_data[3] = hit3_data;
  assign port_valid = {hit3_valid, hit2_valid, hit1_valid, hit0_valid};
  assign hit0_ready = port_ready[0];
  assign hit1_ready = port_ready[1];
  assign hit2_ready = port_ready[2];
  assign hit3_ready = port_ready[3];

  for (genvar port = 0; port < 4; port++) begin : g_hit
    evc_hit_fifo u_hit_fifo (
      .clk_ro(clk_ro),
      .ro_chip_rst_n(ro_chip_rst_n),
      .port_open(hit_port_open),
      .hit_data(port_data[port]),
      .hit_valid(port_valid[port]),
      .hit_ready(port_ready[port]),
      .clk(core_gclk),
      .chip_rst_n(core_chip_rst_n),
      .rst_n(core_rst_n),
      .head_data(head_data[port]),
      .head_valid(head_valid[port]),
      .head_ready(head_ready[port])
    );
  end

  // MERGE AND REORDER
  logic [HIT_WIDTH-1:0]    merged_data;
  logic                    merged_valid;
  logic                    merged_ready;
  logic [COARSE_WIDTH-1:0] drain_bin;

  evc_merge u_merge (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .head_data(head_data),
    .head_valid(head_valid),
    .head_ready(head_ready),
    .drain_bin(drain_bin),
    .merged_data(merged_data),
    .merged_valid(merged_valid),
    .merged_ready(merged_ready),
    .hit_taken(hit_taken)
  );

  logic                    sorted_valid;
  logic                    sorted_ready;
  logic [1:0]              sorted_kind;
  logic                    sorted_late;
  logic [COARSE_WIDTH-1:0] sorted_drain;
  logic [HIT_WIDTH-1:0]    sorted_hit;

  evc_reorder u_reorder (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .merged_data(merged_data),
    .merged_valid(merged_valid),
    .merged_ready(merged_ready),
    .drain_bin(drain_bin),
    .sorted_valid(sorted_valid),
    .sorted_ready(sorted_ready),
    .sorted_kind(sorted_kind),
    .sorted_late(sorted_late),
    .sorted_drain(sorted_drain),
    .sorted_hit(sorted_hit),
    .late_pulse(late_pulse),
    .flush_pulse(flush_pulse)
  );

  // CALIBRATION
  logic                    calib_valid;
  logic                    calib_ready;
  logic [1:0]              calib_kind;
  logic                    calib_late;
  logic [COARSE_WIDTH-1:0] calib_drain;
  logic [HIT_WIDTH-1:0]    calib_hit;
  logic [63:0]             calib_coef;

  evc_calib u_calib (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .sorted_valid(sorted_valid),
    .sorted_ready(sorted_ready),
    .sorted_kind(sorted_kind),
    .sorted_late(sorted_late),
    .sorted_drain(sorted_drain),
    .sorted_hit(sorted_hit),
    .cal_req(cal_req),
    .cal_write(cal_write),
    .cal_index(cal_index),
    .cal_wdata(cal_wdata),
    .cal_ack(cal_ack),
    .cal_rdata(cal_rdata),
    .calib_valid(calib_valid),
    .calib_ready(calib_ready),
    .calib_kind(calib_kind),
    .calib_late(calib_late),
    .calib_drain(calib_drain),
    .calib_hit(calib_hit),
    .calib_coef(calib_coef)
  );

  // ENERGY
  logic                    energy_valid;
  logic                    energy_ready;
  logic [1:0]              energy_kind;
  logic                    energy_late;
  logic [COARSE_WIDTH-1:0] energy_drain;
  logic [COORD_WIDTH-1:0]  energy_column;
  logic [COORD_WIDTH-1:0]  energy_row;
  logic [TOA_WIDTH-1:0]    energy_toa;
  logic [ENERGY_WIDTH-1:0] energy_value;
  logic [MOMENT_WIDTH-1:0] energy_ex;
  logic [MOMENT_WIDTH-1:0] energy_ey;
  logic                    energy_zero_den;

  evc_energy u_energy (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .calib_valid(calib_valid),
    .calib_ready(calib_ready),
    .calib_kind(calib_kind),
    .calib_late(calib_late),
    .calib_drain(calib_drain),
    .calib_hit(calib_hit),
    .calib_coef(calib_coef),
    .energy_valid(energy_valid),
    .energy_ready(energy_ready),
    .energy_kind(energy_kind),
    .energy_late(energy_late),
    .energy_drain(energy_drain),
    .energy_column(energy_column),
    .energy_row(energy_row),
    .energy_toa(energy_toa),
    .energy_value(energy_value),
    .energy_ex(energy_ex),
    .energy_ey(energy_ey),
    .energy_zero_den(energy_zero_den)
  );

  // CLUSTER TABLE
  logic                        closed_valid;
  logic                        closed_ready;
  logic [SUM_E_WIDTH-1:0]      closed_sum_e;
  logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ex;
  logic [SUM_MOMENT_WIDTH-1:0] closed_sum_ey;
  logic [5:0]                  closed_size;
  logic [15:0]                 closed_count;
  logic [TOA_WIDTH-1:0]        closed_toa;
  logic [COORD_WIDTH-1:0]      closed_row;
  logic [COORD_WIDTH-1:0]      closed_column;
  logic                        closed_late;
  logic                        closed_zero_den;
  logic                        closed_evicted;

  evc_cluster #(
    .CLUSTER_ENTRIES(CLUSTER_ENTRIES)
  ) u_cluster (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .cluster_window(cluster_window),
    .energy_valid(energy_valid),
    .energy_ready(energy_ready),
    .energy_kind(energy_kind),
    .energy_late(energy_late),
    .energy_drain(energy_drain),
    .energy_column(energy_column),
    .energy_row(energy_row),
    .energy_toa(energy_toa),
    .energy_value(energy_value),
    .energy_ex(energy_ex),
    .energy_ey(energy_ey),
    .energy_zero_den(energy_zero_den),
    .closed_valid(closed_valid),
    .closed_ready(closed_ready),
    .closed_sum_e(closed_sum_e),
    .closed_sum_ex(closed_sum_ex),
    .closed_sum_ey(closed_sum_ey),
    .closed_size(closed_size),
    .closed_count(closed_count),
    .closed_toa(closed_toa),
    .closed_row(closed_row),
    .closed_column(closed_column),
    .closed_late(closed_late),
    .closed_zero_den(closed_zero_den),
    .closed_evicted(closed_evicted),
    .eviction(eviction)
  );

  // CLASSIFIER
  logic                    record_valid;
  logic                    record_ready;
  logic [RECORD_WIDTH-1:0] record_data;

  evc_classify u_classify (
    .clk(core_gclk),
    .rst_n(core_rst_n),
    .e_low(e_low),
    .e_high(e_high),
    .closed_valid(closed_valid),
    .closed_ready(closed_ready),
    .closed_sum_e(closed_sum_e),
    .closed_sum_ex(closed_sum_ex),
    .closed_sum_ey(closed_sum_ey),
    .closed_size(closed_size),
    .closed_count(closed_count),
    .closed_toa(closed_toa),
    .closed_row(closed_row),
    .closed_column(closed_column),
    .closed_late(closed_late),
    .closed_zero_den(closed_zero_den),
    .closed_evicted(closed_evicted),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .record_data(record_data),
    .rejected(rejected),
    .rejected_hits(rejected_hits),
    .record_written(record_written)
  );

  // EVENT FIFO AND SERIALIZER
  logic [RECORD_WIDTH-1:0] tx_record_data;
  logic                    tx_record_valid;
  logic                    tx_record_ready;

  evc_event_fifo u_event_fifo (
    .clk(core_gclk),
    .chip_rst_n(core_chip_rst_n),
    .rst_n(core_rst_n),
    .record_data(record_data),
    .record_valid(record_valid),
    .record_ready(record_ready),
    .clk_tx(clk_tx),
    .tx_chip_rst_n(tx_chip_rst_n),
    .tx_rst_n(tx_rst_n),
    .tx_record_data(tx_record_data),
    .tx_record_valid(tx_record_valid),
    .tx_record_ready(tx_record_ready)
  );

  evc_tx u_tx (
    .clk_tx(clk_tx),
    .tx_chip_rst_n(tx_chip_rst_n),
    .tx_rst_n(tx_rst_n),
    .record_data(tx_record_data),
    .record_valid(tx_record_valid),
    .record_ready(tx_record_ready),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_last(evt_last),
    .evt_ready(evt_ready)
  );

  // SCAN
  // Chains are stitched after placement, which replaces these ties.
  assign scan_out = 8'd0;

endmodule
