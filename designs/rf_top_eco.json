{
  "top": "rf_top",
  "files": [
    "build/eco/src/rtl/rf_top.v",
    "build/eco/src/rtl/rf_frame.v",
    "build/eco/src/rtl/rf_predicates.v",
    "build/eco/src/rtl/rf_destination.v",
    "build/eco/src/rtl/rf_remap.v",
    "build/eco/src/rtl/rf_stall.v",
    "build/eco/src/rtl/rf_apb.v",
    "build/eco/src/rtl/rf_debug.v",
    "build/eco/src/rtl/rf_sync.v",
    "build/eco/src/rtl/rf_reset_sync.v",
    "build/eco/src/rtl/rf_partition.v",
    "build/eco/src/rtl/rf_bank.v",
    "build/eco/src/rtl/rf_write_buffer.v",
    "build/eco/src/rtl/rf_sram.v",
    "build/eco/src/rtl/rf_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rf_tb",
    "files": ["build/eco/src/tb/rf_model.sv", "build/eco/src/tb/rf_tb.sv"],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict +then=eco_rise",
      "+test=forward +then=eco_threshold",
      "+test=remap",
      "+test=loop",
      "+test=debug",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=hold +then=eco_head",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/rf_model.sv",
  "macros": ["fakeregfile_64x64", "rf_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/rf_top/config.mk", "sdc": ["flow/rf_top/rf_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
