{
  "top": "tegmine_tl1",
  "files": [
    "build/src/rtl/tl1_pkg.sv",
    "build/src/rtl/tl1_sync.sv",
    "build/src/rtl/tl1_clock_gate.sv",
    "build/src/rtl/tl1_sram_256x128.sv",
    "build/src/rtl/tl1_sram_256x32.sv",
    "build/src/rtl/tl1_rf_64x64.sv",
    "build/src/rtl/tl1_intake.sv",
    "build/src/rtl/tl1_tag_lookup.sv",
    "build/src/rtl/tl1_miss_tracker.sv",
    "build/src/rtl/tl1_order_queue.sv",
    "build/src/rtl/tl1_data_bank.sv",
    "build/src/rtl/tl1_fill.sv",
    "build/src/rtl/tl1_scrubber.sv",
    "build/src/rtl/tl1_response.sv",
    "build/src/rtl/tl1_copy.sv",
    "build/src/rtl/tl1_reset.sv",
    "build/src/rtl/tl1_lockstep.sv",
    "build/src/rtl/tl1_safety.sv",
    "build/src/rtl/tegmine_tl1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tegmine_tl1_tb",
    "files": [
      "build/src/tb/tl1_ref_model.sv",
      "build/src/tb/tl1_port_checker.sv",
      "build/src/tb/tegmine_tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=miss_rate",
      "+test=random +seed=1 +seeds=2",
      "+test=backpressure",
      "+test=reset",
      "+test=ecc_data",
      "+test=ecc_tag",
      "+test=lockstep",
      "+test=directed",
      "+test=event_loss",
      "+test=scrub_force"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/src/tb/tl1_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
