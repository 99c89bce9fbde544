{
  "top": "pme",
  "files": [
    "rtl/pme.v",
    "rtl/pme_ahb_slave.v",
    "rtl/pme_block_former.v",
    "rtl/pme_clock_gate.v",
    "rtl/pme_coder.v",
    "rtl/pme_config_cdc.v",
    "rtl/pme_cost.v",
    "rtl/pme_csa_tree.v",
    "rtl/pme_decision.v",
    "rtl/pme_fifo.v",
    "rtl/pme_fifo_ram.v",
    "rtl/pme_history.v",
    "rtl/pme_line_ram.v",
    "rtl/pme_line_store.v",
    "rtl/pme_matcher.v",
    "rtl/pme_min_node.v",
    "rtl/pme_palette.v",
    "rtl/pme_pixel_in.v",
    "rtl/pme_regfile.v",
    "rtl/pme_reset_sync.v",
    "rtl/pme_status_cdc.v",
    "rtl/pme_sync2.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slices",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=neighbor",
      "+test=fifo_full",
      "+test=history",
      "+test=registers",
      "+test=random",
      "+test=recon_equal"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
