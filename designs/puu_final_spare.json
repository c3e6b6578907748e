{
  "top": "puu",
  "files": [
    "build/lp/src/rtl/puu_pkg.sv",
    "build/lp/src/rtl/revision_final.sv",
    "build/lp/src/rtl/async_fifo.sv",
    "build/lp/src/rtl/bucket_heads.sv",
    "build/lp/src/rtl/clock_gate.sv",
    "build/lp/src/rtl/cordic.sv",
    "build/lp/src/rtl/front_end.sv",
    "build/lp/src/rtl/host_stream.sv",
    "build/lp/src/rtl/ingest.sv",
    "build/lp/src/rtl/lane_sum.sv",
    "build/lp/src/rtl/output_mux.sv",
    "build/lp/src/rtl/phase_lane.sv",
    "build/lp/src/rtl/pdv_quality.sv",
    "build/lp/src/rtl/push_queue.sv",
    "build/lp/src/rtl/puu.sv",
    "build/lp/src/rtl/quality.sv",
    "build/lp/src/rtl/reset_stage.sv",
    "build/lp/src/rtl/reset_sync.sv",
    "build/lp/src/rtl/sample_gearbox.sv",
    "build/lp/src/rtl/sram_256x48.sv",
    "build/lp/src/rtl/sram_256x64.sv",
    "build/lp/src/rtl/sync_bit.sv",
    "build/lp/src/rtl/tile_dispatch.sv",
    "build/lp/src/rtl/unwrap_engine.sv",
    "build/lp/src/rtl/visited_flags.sv"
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
      "build/eco1/src/tb/puu_tb.sv"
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
      "+test=reset_pdv +seed=7 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/puu_model.py",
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
