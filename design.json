{
  "top": "acc_engine",
  "files": [
    "rtl/acc_pkg.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_sync.sv",
    "rtl/acc_sram_256x64.sv",
    "rtl/acc_sram_256x128.sv",
    "rtl/acc_sram_64x256.sv",
    "rtl/acc_reset.sv",
    "rtl/acc_ingress.sv",
    "rtl/acc_word_queue.sv",
    "rtl/acc_iterator.sv",
    "rtl/acc_line_table.sv",
    "rtl/acc_tag.sv",
    "rtl/acc_crossbar.sv",
    "rtl/acc_cache.sv",
    "rtl/acc_lane_fp_add.sv",
    "rtl/acc_lane.sv",
    "rtl/acc_axi_master.sv",
    "rtl/acc_miss.sv",
    "rtl/acc_completion.sv",
    "rtl/acc_ring.sv",
    "rtl/acc_registers.sv",
    "rtl/acc_engine.sv"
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
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=misses",
      "+test=dependents",
      "+test=types",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=flush",
      "+test=protocol",
      "+test=random +seed=1",
      "+test=random +seed=2"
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
