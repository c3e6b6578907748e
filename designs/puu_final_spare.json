{
  "top": "puu",
  "files": [
    "build/eco2/lp/rtl/puu_pkg.sv",
    "build/eco2/lp/rtl/revision_final.sv",
    "build/eco2/lp/rtl/async_fifo.sv",
    "build/eco2/lp/rtl/bucket_heads.sv",
    "build/eco2/lp/rtl/clock_gate.sv",
    "build/eco2/lp/rtl/cordic.sv",
    "build/eco2/lp/rtl/front_end.sv",
    "build/eco2/lp/rtl/host_stream.sv",
    "build/eco2/lp/rtl/ingest.sv",
    "build/eco2/lp/rtl/lane_sum.sv",
    "build/eco2/lp/rtl/output_mux.sv",
    "build/eco2/lp/rtl/phase_lane.sv",
    "build/eco2/lp/rtl/pdv_quality.sv",
    "build/eco2/lp/rtl/push_queue.sv",
    "build/eco2/lp/rtl/puu.sv",
    "build/eco2/lp/rtl/quality.sv",
    "build/eco2/lp/rtl/reset_stage.sv",
    "build/eco2/lp/rtl/reset_sync.sv",
    "build/eco2/lp/rtl/sample_gearbox.sv",
    "build/eco2/lp/rtl/sram_256x48.sv",
    "build/eco2/lp/rtl/sram_256x64.sv",
    "build/eco2/lp/rtl/sync_bit.sv",
    "build/eco2/lp/rtl/tile_dispatch.sv",
    "build/eco2/lp/rtl/unwrap_engine.sv",
    "build/eco2/lp/rtl/visited_flags.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "puu_tb",
    "files": [
      "build/eco2/lp/tb/puu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=errors",
      "+test=masks",
      "+test=unwrap",
      "+test=backpressure +seed=3",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_sweep",
      "+test=reset_both +seed=5 +verilator+rand+reset+2",
      "+test=reset_pdv +seed=7 +verilator+rand+reset+2",
      "+test=tile_end"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco2/lp/model/puu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/puu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
