{
  "top": "mattoon_p2p",
  "files": [
    "rtl/mattoon_pkg.sv",
    "rtl/req_in.sv",
    "rtl/win_match.sv",
    "rtl/steer.sv",
    "rtl/hdr_build.sv",
    "rtl/hdr_out.sv",
    "rtl/window_regs.sv",
    "rtl/slice_cfg.sv",
    "rtl/cpl_in.sv",
    "rtl/tag_table.sv",
    "rtl/parent_state.sv",
    "rtl/realign.sv",
    "rtl/merge_buffer.sv",
    "rtl/cpl_release.sv",
    "rtl/cpl_arb.sv",
    "rtl/cpl_out.sv",
    "rtl/resource_pool.sv",
    "rtl/cpl_path.sv",
    "rtl/mattoon_slice.sv",
    "rtl/cfg_unit.sv",
    "rtl/tag_collect.sv",
    "rtl/cpl_timeout.sv",
    "rtl/relay_stage.sv",
    "rtl/ref_tick.sv",
    "rtl/mattoon_p2p.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ref", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ref_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mattoon_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/scoreboard.sv",
      "tb/bench_pkg.sv",
      "tb/fabric_model.sv",
      "tb/port_model.sv",
      "tb/cfg_driver.sv",
      "tb/mattoon_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=port_backpressure",
      "+test=merge_order",
      "+test=reservation",
      "+test=completion_error",
      "+test=timeout",
      "+test=posted_pass",
      "+test=window_update",
      "+test=core_reset",
      "+test=ref_reset",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ref_model.sv",
  "macros": ["mattoon_slice", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/top.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
