{
  "top": "kalemie_sce",
  "files": [
    "build/eco/src/rtl/kalemie_pkg.sv",
    "build/eco/src/rtl/bank_arbiter.sv",
    "build/eco/src/rtl/cand_queue.sv",
    "build/eco/src/rtl/checksum.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/comparator.sv",
    "build/eco/src/rtl/filter.sv",
    "build/eco/src/rtl/gather.sv",
    "build/eco/src/rtl/ingress.sv",
    "build/eco/src/rtl/kalemie_sce.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/packet_table.sv",
    "build/eco/src/rtl/reg_core.sv",
    "build/eco/src/rtl/reg_fifo.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/regfile_32x46_wrap.sv",
    "build/eco/src/rtl/regs.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/result.sv",
    "build/eco/src/rtl/rule_port.sv",
    "build/eco/src/rtl/sram_256x34_wrap.sv",
    "build/eco/src/rtl/sync_bit.sv",
    "build/eco/src/rtl/tie_cell.sv"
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
      "build/eco/src/model/sce_model_pkg.sv",
      "build/eco/src/tb/sce_macro_check_pkg.sv",
      "build/eco/src/tb/sce_stimulus_pkg.sv",
      "build/eco/src/tb/tb_kalemie_sce.sv"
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
  "model": "build/eco/src/model/sce_model_pkg.sv",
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
