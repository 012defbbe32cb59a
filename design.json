{
  "top": "kalemie_sce",
  "files": [
    "rtl/kalemie_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/cand_queue.sv",
    "rtl/checksum.sv",
    "rtl/clock_gate.sv",
    "rtl/comparator.sv",
    "rtl/filter.sv",
    "rtl/gather.sv",
    "rtl/ingress.sv",
    "rtl/kalemie_sce.sv",
    "rtl/mbist.sv",
    "rtl/packet_table.sv",
    "rtl/reg_core.sv",
    "rtl/reg_fifo.sv",
    "rtl/reg_port.sv",
    "rtl/regfile_32x46_wrap.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/result.sv",
    "rtl/rule_port.sv",
    "rtl/sram_256x34_wrap.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kalemie_sce",
    "files": [
      "model/sce_model_pkg.sv",
      "tb/sce_macro_check_pkg.sv",
      "tb/sce_stimulus_pkg.sv",
      "tb/tb_kalemie_sce.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=rules",
      "+test=parity",
      "+test=bist",
      "+test=resets",
      "+test=bankload",
      "+test=directed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model_pkg.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kalemie_sce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
