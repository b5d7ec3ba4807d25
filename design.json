{
  "top": "eland_prf",
  "files": [
    "rtl/eland_pkg.sv",
    "rtl/eland_apb_slave.sv",
    "rtl/eland_bank.sv",
    "rtl/eland_bank_arbiter.sv",
    "rtl/eland_bypass_fifo.sv",
    "rtl/eland_candidate_queue.sv",
    "rtl/eland_clock_gate.sv",
    "rtl/eland_event_control.sv",
    "rtl/eland_filter.sv",
    "rtl/eland_hit_link.sv",
    "rtl/eland_index_sram.sv",
    "rtl/eland_lane.sv",
    "rtl/eland_lane_output.sv",
    "rtl/eland_lookup.sv",
    "rtl/eland_merge.sv",
    "rtl/eland_prf.sv",
    "rtl/eland_registers.sv",
    "rtl/eland_reset_sync.sv",
    "rtl/eland_road_queue.sv",
    "rtl/eland_state_sram.sv",
    "rtl/eland_sync.sv",
    "rtl/eland_sync_clear.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eland_tb",
    "files": [
      "model/eland_model.sv",
      "tb/eland_bench_if.sv",
      "tb/eland_bench_pkg.sv",
      "tb/eland_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=latency",
      "+test=unequal",
      "+test=backpressure",
      "+test=resets",
      "+test=reset_random",
      "+test=control_stop_tag",
      "+test=errors",
      "+test=review",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eland_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clock_75.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
