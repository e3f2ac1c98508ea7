{
  "top": "neverset_bin",
  "files": [
    "rtl/bin_pkg.sv",
    "rtl/bin_sync.sv",
    "rtl/bin_clock_gate.sv",
    "rtl/bin_state_ram.sv",
    "rtl/bin_list_ram.sv",
    "rtl/bin_bank_in.sv",
    "rtl/bin_compact.sv",
    "rtl/bin_tile_state.sv",
    "rtl/bin_list.sv",
    "rtl/bin_chunk_queue.sv",
    "rtl/bin_bank.sv",
    "rtl/bin_reset.sv",
    "rtl/bin_prim_in.sv",
    "rtl/bin_walker.sv",
    "rtl/bin_lane.sv",
    "rtl/bin_issue.sv",
    "rtl/bin_perf.sv",
    "rtl/bin_chunk_merge.sv",
    "rtl/bin_regs.sv",
    "rtl/bin_cfg_sync.sv",
    "rtl/neverset_bin.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "neverset_bin_tb",
    "files": [
      "tb/bin_ref_model.sv",
      "tb/bin_tb_traffic.sv",
      "tb/neverset_bin_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=draws",
      "+test=burst",
      "+test=latency",
      "+test=review",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=flush",
      "+test=config",
      "+test=random +seed=1 +seeds=3",
      "+test=count",
      "+test=stalls +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/bin_ref_model.sv",
  "macros": [
    "bin_bank",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/neverset_bin_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_prims_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}