{
  "top": "sapele_esm",
  "files": [
    "rtl/esm_sync.v",
    "rtl/esm_rst_sync.v",
    "rtl/esm_cg.v",
    "rtl/esm_clk_mux.v",
    "rtl/esm_event_toggle.v",
    "rtl/esm_rate_switch.v",
    "rtl/esm_apb_regs.v",
    "rtl/esm_core_ctrl.v",
    "rtl/esm_link_ctrl.v",
    "rtl/esm_rf128x64.v",
    "rtl/esm_rf64x64.v",
    "rtl/esm_res_in.v",
    "rtl/esm_group_coder.v",
    "rtl/esm_word_queue.v",
    "rtl/esm_pack.v",
    "rtl/esm_bfifo.v",
    "rtl/esm_ssm.v",
    "rtl/esm_ofifo.v",
    "rtl/esm_link_out.v",
    "rtl/esm_lane.v",
    "rtl/sapele_esm.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_b", "period_ns": 1.7778, "target_ns": 1.7778},
    {"port": "lnk_a", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lnk_b", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "link_rst_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sapele_esm_tb",
    "files": ["tb/sapele_esm_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=core_reset,link_reset,apb_reset",
      "+test=rate_switch",
      "+test=low_rate_resets",
      "+test=slices,review,config_change",
      "+test=registers",
      "+test=power_on",
      "+test=presetn_commit",
      "+test=presetn_commit_slow",
      "+test=slow_link,slow_core,equal_clocks,end_fill_reset",
      "+test=commit_done_set,commit_done_clear,commit_done_race,commit_done_refused,commit_done_irq,commit_done_presetn,commit_done_switch,commit_done_presetn_irq"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esm_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/sapele_esm_high.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
