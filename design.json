{
  "top": "diuca_ntb",
  "files": [
    "rtl/ntb_pkg.sv",
    "rtl/ntb_clock_gate.sv",
    "rtl/ntb_clock_mux.sv",
    "rtl/ntb_sync.sv",
    "rtl/ntb_reset_sync.sv",
    "rtl/ntb_sram_seg.sv",
    "rtl/ntb_sram_rev.sv",
    "rtl/ntb_window_bank.sv",
    "rtl/ntb_rid_cam.sv",
    "rtl/ntb_req_lane.sv",
    "rtl/ntb_tag_alloc.sv",
    "rtl/ntb_reverse_table.sv",
    "rtl/ntb_cpl_path.sv",
    "rtl/ntb_ahb_slave.sv",
    "rtl/ntb_cfg_cdc.sv",
    "rtl/ntb_cfg_regs.sv",
    "rtl/diuca_ntb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "diuca_ntb_tb",
    "files": [
      "model/ntb_model.sv",
      "tb/diuca_ntb_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=translate +seed=1",
      "+test=tables +seed=2",
      "+test=tags,np_slip +seed=3",
      "+test=completions,drain_hold +seed=4",
      "+test=leaks,command_repeat +seed=5",
      "+test=release,tag_find,release_race +seed=6",
      "+test=random,unserved +seed=7",
      "+test=core_reset +seed=8",
      "+test=fabric_reset,fabric_reset_busy +seed=9",
      "+test=reset_sweep_core +seed=10",
      "+test=reset_sweep_fabric,fabric_reset_edges +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ntb_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
