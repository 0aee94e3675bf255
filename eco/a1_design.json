{
  "top": "acc_engine",
  "files": [
    "build/a1/rtl/acc_pkg.sv",
    "build/a1/rtl/acc_clock_gate.sv",
    "build/a1/rtl/acc_sync.sv",
    "build/a1/rtl/acc_sram_256x64.sv",
    "build/a1/rtl/acc_sram_256x128.sv",
    "build/a1/rtl/acc_sram_64x256.sv",
    "build/a1/rtl/acc_reset.sv",
    "build/a1/rtl/acc_ingress.sv",
    "build/a1/rtl/acc_word_queue.sv",
    "build/a1/rtl/acc_iterator.sv",
    "build/a1/rtl/acc_line_table.sv",
    "build/a1/rtl/acc_tag.sv",
    "build/a1/rtl/acc_crossbar.sv",
    "build/a1/rtl/acc_cache.sv",
    "build/a1/rtl/acc_lane_fp_add.sv",
    "build/a1/rtl/acc_lane.sv",
    "build/a1/rtl/acc_axi_master.sv",
    "build/a1/rtl/acc_miss.sv",
    "build/a1/rtl/acc_completion.sv",
    "build/a1/rtl/acc_ring.sv",
    "build/a1/rtl/acc_registers.sv",
    "build/a1/rtl/acc_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.142,
      "target_ns": 1.142
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acc_engine_tb",
    "files": [
      "tb/acc_tb_axi_checker.sv",
      "tb/acc_tb_axi_memory.sv",
      "tb/acc_tb_ring_master.sv",
      "tb/acc_tb_scoreboard.sv",
      "tb/acc_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/a1/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/a1/cases",
      "+test=misses +cases=build/a1/cases",
      "+test=dependents +cases=build/a1/cases",
      "+test=types +cases=build/a1/cases",
      "+test=errors +cases=build/a1/cases",
      "+test=registers +cases=build/a1/cases",
      "+test=resets +cases=build/a1/cases",
      "+test=flush +cases=build/a1/cases",
      "+test=protocol +cases=build/a1/cases",
      "+test=random +seed=1 +cases=build/a1/cases",
      "+test=writeback_limit +cases=build/a1/cases",
      "+test=overflow_flag +cases=build/a1/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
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
    "figure": "hit_bytes_per_lane_cycle",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
