{
  "top": "imp_mapper",
  "files": [
    "rtl/imp_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/occ.sv",
    "rtl/regfile_128x64.sv",
    "rtl/slot_buffer.sv",
    "rtl/flx_input.sv",
    "rtl/oh_framer.sv",
    "rtl/slot_demux.sv",
    "rtl/fill_tracker.sv",
    "rtl/calendar_sync.sv",
    "rtl/config_regs.sv",
    "rtl/fetch_engine.sv",
    "rtl/lookahead.sv",
    "rtl/read_scheduler.sv",
    "rtl/idle_adaptor.sv",
    "rtl/out_stage.sv",
    "rtl/imp_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_odu",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "clk_flx",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_odu_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_flx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imp_tb",
    "files": [
      "tb/imp_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=wide",
      "+test=narrow",
      "+test=collide",
      "+test=switch",
      "+test=skew",
      "+test=resets",
      "+test=lock",
      "+test=config",
      "+test=adapt",
      "+test=random"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/imp_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_out_blocks_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
