{
  "top": "ccp",
  "files": [
    "rtl/ccp_pkg.sv",
    "rtl/ccp_sync.sv",
    "rtl/ccp_reset_sync.sv",
    "rtl/ccp_gray_to_binary.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_clock_mux.sv",
    "rtl/ccp_sram_256x128.sv",
    "rtl/ccp_sram_256x34.sv",
    "rtl/ccp_fifo_ram_64x64.sv",
    "rtl/ccp_bridge_reset.sv",
    "rtl/ccp_bridge_req.sv",
    "rtl/ccp_bridge_rsp.sv",
    "rtl/ccp_bridge_wdat.sv",
    "rtl/ccp_bridge.sv",
    "rtl/ccp_fabric_port.sv",
    "rtl/ccp_mesh_rx_channel.sv",
    "rtl/ccp_mesh_tx_channel.sv",
    "rtl/ccp_mesh_port.sv",
    "rtl/ccp_tracker.sv",
    "rtl/ccp_snoop_filter.sv",
    "rtl/ccp_line_cache.sv",
    "rtl/ccp_engine.sv",
    "rtl/ccp_clock_ctrl.sv",
    "rtl/ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ccp_tb",
    "files": [
      "tb/ccp_bench_pkg.sv",
      "model/ccp_ref_model.sv",
      "tb/ccp_mesh_home.sv",
      "tb/ccp_fabric_model.sv",
      "tb/ccp_port_checks.sv",
      "tb/ccp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fabric",
      "+test=snoops,compack,compack_idle,replay_shared",
      "+test=config",
      "+test=credits,snoop_credit_stop",
      "+test=pace",
      "+test=latency,snoop_copyback,snoop_credits,snoop_credit_late",
      "+test=reset_core,stray",
      "+test=reset_fab,orphan_fill,fabric_restart +seed=3",
      "+test=reset_both,slow_fabric_resets",
      "+test=random +seed=1",
      "+test=random_reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccp_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/ccp_func.sdc"]},
  "goal": {"figure": "bench_lookups_per_100_cycles", "claimed": 100},
  "lineage": {"kind": "own", "documents": []}
}
