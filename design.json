{
  "top": "tegmine_tl1",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1_sync.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_sram_256x128.sv",
    "rtl/tl1_sram_256x32.sv",
    "rtl/tl1_rf_64x64.sv",
    "rtl/tl1_intake.sv",
    "rtl/tl1_tag_lookup.sv",
    "rtl/tl1_miss_tracker.sv",
    "rtl/tl1_order_queue.sv",
    "rtl/tl1_data_bank.sv",
    "rtl/tl1_fill.sv",
    "rtl/tl1_scrubber.sv",
    "rtl/tl1_response.sv",
    "rtl/tl1_copy.sv",
    "rtl/tl1_reset.sv",
    "rtl/tl1_lockstep.sv",
    "rtl/tl1_safety.sv",
    "rtl/tegmine_tl1.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tegmine_tl1_tb",
    "files": ["tb/tl1_ref_model.sv", "tb/tl1_port_checker.sv", "tb/tegmine_tl1_tb.sv"],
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
  "model": "tb/tl1_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
