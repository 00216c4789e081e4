{
  "top": "argun_evc",
  "files": [
    "rtl/evc_pkg.sv",
    "rtl/evc_sync.sv",
    "rtl/evc_reset_sync.sv",
    "rtl/evc_clock_gate.sv",
    "rtl/evc_sram_1p.sv",
    "rtl/evc_sram_2p.sv",
    "rtl/evc_async_fifo.sv",
    "rtl/evc_hit_fifo.sv",
    "rtl/evc_event_fifo.sv",
    "rtl/evc_tx.sv",
    "rtl/evc_clock_reset.sv",
    "rtl/evc_ring.sv",
    "rtl/evc_cfg_cross.sv",
    "rtl/evc_merge.sv",
    "rtl/evc_reorder.sv",
    "rtl/evc_calib.sv",
    "rtl/evc_energy.sv",
    "rtl/evc_cluster.sv",
    "rtl/evc_classify.sv",
    "rtl/argun_evc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "clk_ro", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_tx", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "clk_cfg", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "argun_evc_tb",
    "files": ["model/evc_model_pkg.sv", "tb/argun_evc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=unequal",
      "+test=ro_stop",
      "+test=tx_stop",
      "+test=core_stop",
      "+test=soft_reset",
      "+test=chip_reset",
      "+test=port_reset",
      "+test=ring",
      "+test=reorder",
      "+test=energy",
      "+test=order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/evc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_1024x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/argun_evc.func.sdc"]},
  "goal": {"figure": "bench_hit_rate_mhits", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
