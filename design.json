{
  "top": "yalu_seg",
  "files": [
    "rtl/yalu_pkg.sv",
    "rtl/yalu_sync.sv",
    "rtl/yalu_reset_sync.sv",
    "rtl/yalu_clock_gate.sv",
    "rtl/yalu_sram_1p.sv",
    "rtl/yalu_sram_2p.sv",
    "rtl/yalu_pix_in.sv",
    "rtl/yalu_classify.sv",
    "rtl/yalu_equiv.sv",
    "rtl/yalu_labeler.sv",
    "rtl/yalu_attr.sv",
    "rtl/yalu_emit.sv",
    "rtl/yalu_rec_fifo.sv",
    "rtl/yalu_counters.sv",
    "rtl/yalu_cdc.sv",
    "rtl/yalu_apb.sv",
    "rtl/yalu_seg.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.7, "target_ns": 8.7},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "yalu_seg_tb",
    "files": ["tb/yalu_seg_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=long_components",
      "+test=reuse",
      "+test=specks",
      "+test=comb",
      "+test=backpressure",
      "+test=clk_reset",
      "+test=back_to_back",
      "+test=apb_reset",
      "+test=overflow",
      "+test=markers",
      "+test=apb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yalu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/yalu_seg/setup.tcl", "sdc": ["constraints/yalu_seg_func.sdc"]},
  "goal": {"figure": "bench_line_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
