{
  "top": "adour_pcx",
  "files": [
    "rtl/pcx_clock_gate.sv",
    "rtl/pcx_sync.sv",
    "rtl/pcx_reset_sync.sv",
    "rtl/pcx_queue_ram.sv",
    "rtl/pcx_scheduler.sv",
    "rtl/pcx_channel.sv",
    "rtl/pcx_ingress.sv",
    "rtl/pcx_crossbar.sv",
    "rtl/pcx_config.sv",
    "rtl/pcx_clock_switch.sv",
    "rtl/adour_pcx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_b", "period_ns": 1.876, "target_ns": 1.876},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10},
    {"port": "clk_scan", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "adour_pcx_tb",
    "files": ["model/pcx_reference_pkg.sv", "tb/adour_pcx_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random_load +seed=1",
      "+test=latency +seed=1",
      "+test=order +seed=1",
      "+test=conflict +seed=1",
      "+test=refresh +seed=1",
      "+test=backpressure +seed=1",
      "+test=ring +seed=1",
      "+test=ring_reset +seed=1",
      "+test=switch +seed=1",
      "+test=core_reset +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcx_reference_pkg.sv",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/adour_pcx.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
