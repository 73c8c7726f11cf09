{
  "top": "urm",
  "files": [
    "rtl/urm_pkg.sv",
    "rtl/urm_clock_mux.sv",
    "rtl/urm_clock_gate.sv",
    "rtl/urm_sync.sv",
    "rtl/urm_reset_sync.sv",
    "rtl/urm_intake.sv",
    "rtl/urm_age_order.sv",
    "rtl/urm_page_writer.sv",
    "rtl/urm_page_ram.sv",
    "rtl/urm_context_crossbar.sv",
    "rtl/urm_context_bank.sv",
    "rtl/urm_context_engine.sv",
    "rtl/urm_context_ram.sv",
    "rtl/urm_page_pool.sv",
    "rtl/urm_completion_queue.sv",
    "rtl/urm_uplink_reader.sv",
    "rtl/urm_async_fifo.sv",
    "rtl/urm_counters.sv",
    "rtl/urm_registers.sv",
    "rtl/urm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "clk_cfg",
      "period_ns": 25.72,
      "target_ns": 25.72
    },
    {
      "port": "clk_up",
      "period_ns": 12.8,
      "target_ns": 12.8
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_up_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "urm_tb",
    "files": [
      "tb/urm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=peak +and=interleave",
      "+test=same_context",
      "+test=errors",
      "+test=exhaust",
      "+test=stall,release_starve +cq_share",
      "+test=latency,reset_up,reset_core",
      "+test=reset_writes",
      "+test=registers,fragment_pool +case=c",
      "+test=ageing,one_bank_release +one_bank_offsets=128 +one_bank_offset_seed=2",
      "+test=held_pages,release_alternate",
      "+test=fragment_pool +case=b,a,d"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/urm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uplink_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
