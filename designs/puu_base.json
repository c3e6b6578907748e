{
  "top": "puu",
  "files": [
    "rtl/puu_pkg.sv",
    "rtl/revision_base.sv",
    "rtl/async_fifo.sv",
    "rtl/bucket_heads.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic.sv",
    "rtl/front_end.sv",
    "rtl/host_stream.sv",
    "rtl/ingest.sv",
    "rtl/lane_sum.sv",
    "rtl/output_mux.sv",
    "rtl/phase_lane.sv",
    "rtl/push_queue.sv",
    "rtl/puu.sv",
    "rtl/quality.sv",
    "rtl/reset_stage.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_gearbox.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_dispatch.sv",
    "rtl/unwrap_engine.sv",
    "rtl/visited_flags.sv"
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
      "tb/puu_tb.sv"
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
  "model": "model/puu_model.py",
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
