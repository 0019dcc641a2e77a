{
  "top": "tce",
  "files": [
    "rtl/tce_pkg.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_sram_1p.sv",
    "rtl/tce_sram_2p.sv",
    "rtl/tce_frame_reg.sv",
    "rtl/tce_regs.sv",
    "rtl/tce_ingress.sv",
    "rtl/tce_hist.sv",
    "rtl/tce_queue.sv",
    "rtl/tce_csc.sv",
    "rtl/tce_palette.sv",
    "rtl/tce_pixel_eval.sv",
    "rtl/tce_reuse.sv",
    "rtl/tce_cand.sv",
    "rtl/tce_lane.sv",
    "rtl/tce_search.sv",
    "rtl/tce_pack.sv",
    "rtl/tce_egress.sv",
    "rtl/tce.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.6734, "target_ns": 0.6734},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tce_tb",
    "files": ["tb/tce_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 3,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=codec_switch",
      "+test=reuse_onoff",
      "+test=backpressure",
      "+test=hist_timing",
      "+test=hist_tlast",
      "+test=apply",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2",
      "+test=ties"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.h",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/tce_func.sdc"]},
  "goal": {"figure": "bench_search_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
