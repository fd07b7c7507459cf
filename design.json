{
  "top": "llc_tag",
  "files": [
    "rtl/llc_tag_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_decode.sv",
    "rtl/tag_sram.sv",
    "rtl/weight_rf.sv",
    "rtl/sampler_sram.sv",
    "rtl/req_ingress.sv",
    "rtl/slot_arbiter.sv",
    "rtl/config_regs.sv",
    "rtl/tag_way.sv",
    "rtl/tag_select.sv",
    "rtl/tag_writeback.sv",
    "rtl/rsp_queue.sv",
    "rtl/victim_queue.sv",
    "rtl/bank_cmd_out.sv",
    "rtl/feature_hash.sv",
    "rtl/weight_sum.sv",
    "rtl/sampler.sv",
    "rtl/trainer.sv",
    "rtl/reuse_predictor.sv",
    "rtl/llc_tag.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_tag_tb",
    "files": [
      "tb/llc_tag_model.sv",
      "tb/llc_tag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_mid +seed=2",
      "+test=reset_edge +seed=3",
      "+test=forward +seed=4",
      "+test=errors +seed=5",
      "+test=victim_hold +seed=6",
      "+test=opcodes +seed=7",
      "+test=contend +seed=8",
      "+test=config +seed=9",
      "+test=train +seed=10",
      "+test=random +seed=11",
      "+test=model_cases +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/llc_tag_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_interval_cycles",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
