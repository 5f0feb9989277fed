{
  "top": "xbar",
  "files": [
    "rtl/common/xbar_pkg.sv",
    "rtl/common/xbar_clock_gate.sv",
    "rtl/common/xbar_reset_sync.sv",
    "rtl/common/xbar_sync.sv",
    "rtl/common/xbar_ring_node.sv",
    "rtl/common/xbar_sram_sp_64x256.sv",
    "rtl/common/xbar_sram_2p_64x64.sv",
    "rtl/ingress/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xbar_tb",
    "files": ["tb/xbar_ref_model.sv", "tb/xbar_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=r1",
      "+test=r2",
      "+test=r5",
      "+test=stale_ties",
      "+test=ring",
      "+test=ring_ready"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/xbar_ref_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_64x64", "xbar_slice", "xbar_ingress"],
  "platform": "asap7",
  "flow": {
    "config": "flow/xbar/setup.tcl",
    "sdc": ["constraints/xbar.sdc"]
  },
  "goal": {"figure": "bench_port_gbps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "MCBF: A High-Performance Scheduling Algorithm for Buffered Crossbar Switches",
      "Performance Analysis of LPF Based VOQ Crossbar Switches"
    ]
  }
}
