// Root core clock gate, its enable and soft-reset sequence, and every reset synchronizer.
module evc_clock_reset (
  input  logic clk_core,
  input  logic clk_ro,
  input  logic clk_tx,
  input  logic clk_cfg,
  input  logic rst_n,
  input  logic test_mode,

  input  logic core_clk_en,
  input  logic soft_rst_core,
  input  logic soft_rst_ro,
  input  logic soft_rst_tx,
  input  logic soft_rst_cfg,
  input  logic access_pending,

  output logic core_gclk,

  output logic core_chip_rst_n,
  output logic core_rst_n,
  output logic ro_chip_rst_n,
  output logic hit_port_open,
  output logic tx_chip_rst_n,
  output logic tx_rst_n,
  output logic cfg_chip_rst_n,
  output logic cfg_rst_n
);

  typedef enum logic [2:0] {
    RUN,
    CLOSE,
    WAIT_EDGELESS,
    HOLD,
    REOPEN
  } sequence_state_t;

  logic            free_rst_n;
  logic            clk_en_sync;
  logic            pending_sync;
  logic            soft_idle;
  logic            request_sync;
  logic            sequence_busy;
  logic            gate_enable;
  logic            core_reset_request;
  logic            hit_port_hold;
  sequence_state_t state;

  // UNGATED BRANCH
  evc_reset_sync u_free_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .soft_rst(1'b0),
    .test_mode(test_mode),
    .sync_rst_n(free_rst_n)
  );

  evc_sync u_clk_en_sync (
    .clk(clk_core),
    .rst_n(free_rst_n),
    .d(core_clk_en),
    .q(clk_en_sync)
  );

  evc_sync u_pending_sync (
    .clk(clk_core),
    .rst_n(free_rst_n),
    .d(access_pending),
    .q(pending_sync)
  );

  // The soft reset bit asserts this synchronizer at once, so a bit that comes and goes while
  // clk_core is stopped is still held until the clock returns, and the sequence below then runs.
  evc_reset_sync u_soft_core_reset (
    .clk(clk_core),
    .rst_n(rst_n),
    .soft_rst(soft_rst_core),
    .test_mode(test_mode),
    .sync_rst_n(soft_idle)
  );

  evc_sync u_request_sync (
    .clk(clk_core),
    .rst_n(free_rst_n),
    .d(~soft_idle),
    .q(request_sync)
  );

  // Core soft reset: the gate closes first, overriding a pending access, and the datapath
  // reset is asserted two cycles later, when no gated edge can meet it. On release the
  // request falls one cycle before the gate may open again.
  always_ff @(posedge clk_core or negedge free_rst_n) begin
    if (!free_rst_n) begin
      state <= RUN;
      gate_enable <= 1'b0;
      core_reset_request <= 1'b0;
      sequence_busy <= 1'b0;
    end else begin
      case (state)
        RUN: begin
          if (request_sync) begin
            state <= CLOSE;
            gate_enable <= 1'b0;
            sequence_busy <= 1'b1;
          end else begin
            gate_enable <= clk_en_sync | pending_sync;
          end
        end
        CLOSE: begin
          state <= WAIT_EDGELESS;
        end
        WAIT_EDGELESS: begin
          state <= HOLD;
          core_reset_request <= 1'b1;
        end
        HOLD: begin
          if (!request_sync) begin
            state <= REOPEN;
            core_reset_request <= 1'b0;
            sequence_busy <= 1'b0;
          end
        end
        default: begin
          state <= RUN;
          gate_enable <= clk_en_sync | pending_sync;
        end
      endcase
    end
  end

  // ROOT GATE
  evc_clock_gate u_root_gate (
    .clk(clk_core),
    .enable(gate_enable),
    .test_enable(test_mode),
    .gated_clk(core_gclk)
  );

  // GATED CORE RESETS
  evc_reset_sync u_core_chip_reset (
    .clk(core_gclk),
    .rst_n(rst_n),
    .soft_rst(1'b0),
    .test_mode(test_mode),
    .sync_rst_n(core_chip_rst_n)
  );

  evc_reset_sync u_core_reset (
    .clk(core_gclk),
    .rst_n(rst_n),
    .soft_rst(core_reset_request),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  // RO RESETS
  evc_reset_sync u_ro_chip_reset (
    .clk(clk_ro),
    .rst_n(rst_n),
    .soft_rst(1'b0),
    .test_mode(test_mode),
    .sync_rst_n(ro_chip_rst_n)
  );

  // The hit ports close at once when their own domain or the core behind them is put in reset,
  // also with clk_ro stopped, and reopen on clk_ro only after both have left reset. From the
  // core soft reset bit to the core reset, the terms overlap so that the hold has no gap.
  assign hit_port_hold = soft_rst_ro | ~soft_idle | request_sync | sequence_busy | ~core_rst_n;

  evc_reset_sync u_hit_port_reset (
    .clk(clk_ro),
    .rst_n(rst_n),
    .soft_rst(hit_port_hold),
    .test_mode(test_mode),
    .sync_rst_n(hit_port_open)
  );

  // TX RESETS
  evc_reset_sync u_tx_chip_reset (
    .clk(clk_tx),
    .rst_n(rst_n),
    .soft_rst(1'b0),
    .test_mode(test_mode),
    .sync_rst_n(tx_chip_rst_n)
  );

  evc_reset_sync u_tx_reset (
    .clk(clk_tx),
    .rst_n(rst_n),
    .soft_rst(soft_rst_tx),
    .test_mode(test_mode),
    .sync_rst_n(tx_rst_n)
  );

  // CFG RESETS
  evc_reset_sync u_cfg_chip_reset (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .soft_rst(1'b0),
    .test_mode(test_mode),
    .sync_rst_n(cfg_chip_rst_n)
  );

  evc_reset_sync u_cfg_reset (
    .clk(clk_cfg),
    .rst_n(rst_n),
    .soft_rst(soft_rst_cfg),
    .test_mode(test_mode),
    .sync_rst_n(cfg_rst_n)
  );

endmodule
