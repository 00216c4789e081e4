{
  "top": "argun_evc",
  "files": [
    "build/argun_evc_fast_3.4/source/rtl/evc_pkg.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_sync.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_reset_sync.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_clock_gate.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_sram_1p.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_sram_2p.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_async_fifo.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_hit_fifo.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_event_fifo.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_tx.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_clock_reset.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_ring.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_cfg_cross.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_merge.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_reorder.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_calib.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_energy.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_cluster.sv",
    "build/argun_evc_fast_3.4/source/rtl/evc_classify.sv",
    "build/argun_evc_fast_3.4/source/rtl/argun_evc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_ro",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "clk_tx",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "argun_evc_tb",
    "files": [
      "build/argun_evc_fast_3.4/source/model/evc_model_pkg.sv",
      "build/argun_evc_fast_3.4/source/tb/argun_evc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload,realtime",
      "+test=unequal",
      "+test=ro_stop",
      "+test=tx_stop",
      "+test=core_stop",
      "+test=soft_reset",
      "+test=chip_reset",
      "+test=port_reset",
      "+test=ring",
      "+test=reorder,straggler",
      "+test=energy",
      "+test=order,join,link,merge_rate,merge_wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/argun_evc_fast_3.4/source/model/evc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/argun_evc_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_rate_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
