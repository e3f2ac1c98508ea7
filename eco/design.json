{
  "top": "neverset_bin",
  "files": [
    "build/eco/src/rtl/bin_pkg.sv",
    "build/eco/src/rtl/bin_sync.sv",
    "build/eco/src/rtl/bin_clock_gate.sv",
    "build/eco/src/rtl/bin_state_ram.sv",
    "build/eco/src/rtl/bin_list_ram.sv",
    "build/eco/src/rtl/bin_bank_in.sv",
    "build/eco/src/rtl/bin_compact.sv",
    "build/eco/src/rtl/bin_tile_state.sv",
    "build/eco/src/rtl/bin_list.sv",
    "build/eco/src/rtl/bin_chunk_queue.sv",
    "build/eco/src/rtl/bin_bank.sv",
    "build/eco/src/rtl/bin_reset.sv",
    "build/eco/src/rtl/bin_prim_in.sv",
    "build/eco/src/rtl/bin_walker.sv",
    "build/eco/src/rtl/bin_lane.sv",
    "build/eco/src/rtl/bin_issue.sv",
    "build/eco/src/rtl/bin_perf.sv",
    "build/eco/src/rtl/bin_chunk_merge.sv",
    "build/eco/src/rtl/bin_regs.sv",
    "build/eco/src/rtl/bin_cfg_sync.sv",
    "build/eco/src/rtl/neverset_bin.sv"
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
      "build/eco/src/tb/bin_ref_model.sv",
      "build/eco/src/tb/bin_tb_traffic.sv",
      "build/eco/src/tb/neverset_bin_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency",
      "+test=review",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=flush",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=count",
      "+test=stalls +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/bin_ref_model.sv",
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
