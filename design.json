{
  "top": "rob",
  "files": [
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram.sv",
    "rtl/rob_complete.sv",
    "rtl/rob_alloc.sv",
    "rtl/rob_retire.sv",
    "rtl/rob_flush.sv",
    "rtl/rob_banks.sv",
    "rtl/rob_ring.sv",
    "rtl/rob.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ring_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rob_tb",
    "files": ["tb/rob_model.sv", "tb/rob_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mispredict",
      "+test=recovery",
      "+test=exception",
      "+test=pool",
      "+test=pcread",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=crossing",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rob_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rob_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": ["Simultaneous Multithreading and the Slots It Fills", "A Realistic Study on Multithreaded Superscalar Processor Design"]}
}
