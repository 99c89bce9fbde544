{
  "top": "pme",
  "files": [
    "build/pme_cdc/src/rtl/pme.v",
    "build/pme_cdc/src/rtl/pme_ahb_slave.v",
    "build/pme_cdc/src/rtl/pme_block_former.v",
    "build/pme_cdc/src/rtl/pme_clock_gate.v",
    "build/pme_cdc/src/rtl/pme_coder.v",
    "build/pme_cdc/src/rtl/pme_config_cdc.v",
    "build/pme_cdc/src/rtl/pme_cost.v",
    "build/pme_cdc/src/rtl/pme_csa_tree.v",
    "build/pme_cdc/src/rtl/pme_decision.v",
    "build/pme_cdc/src/rtl/pme_fifo.v",
    "build/pme_cdc/src/rtl/pme_fifo_ram.v",
    "build/pme_cdc/src/rtl/pme_history.v",
    "build/pme_cdc/src/rtl/pme_line_ram.v",
    "build/pme_cdc/src/rtl/pme_line_store.v",
    "build/pme_cdc/src/rtl/pme_matcher.v",
    "build/pme_cdc/src/rtl/pme_min_node.v",
    "build/pme_cdc/src/rtl/pme_palette.v",
    "build/pme_cdc/src/rtl/pme_pixel_in.v",
    "build/pme_cdc/src/rtl/pme_regfile.v",
    "build/pme_cdc/src/rtl/pme_reset_sync.v",
    "build/pme_cdc/src/rtl/pme_status_cdc.v",
    "build/pme_cdc/src/rtl/pme_sync2.v"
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
      "build/pme_cdc/src/tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pme_cdc/src/tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slices",
      "+test=core_reset",
      "+test=fabric_reset +then=status_crossing",
      "+test=neighbor",
      "+test=fifo_full",
      "+test=history",
      "+test=registers",
      "+test=random",
      "+test=recon_equal",
      "+test=pattern_off +then=pattern_resets",
      "+test=window_resets +then=window_off"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pme_cdc/src/model/pme_model.py",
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
