{
  "top": "jtx_lane",
  "files": [
    "build/eco/src/rtl/common/jtx_clock_gate.sv",
    "build/eco/src/rtl/common/jtx_clock_mux.sv",
    "build/eco/src/rtl/common/jtx_sync.sv",
    "build/eco/src/rtl/lane/jtx_block_builder.sv",
    "build/eco/src/rtl/lane/jtx_gearbox.sv",
    "build/eco/src/rtl/lane/jtx_injector.sv",
    "build/eco/src/rtl/lane/jtx_lane.sv",
    "build/eco/src/rtl/lane/jtx_lane_crossing.sv",
    "build/eco/src/rtl/lane/jtx_lane_input.sv",
    "build/eco/src/rtl/lane/jtx_lane_regs.sv",
    "build/eco/src/rtl/lane/jtx_parity_step.sv",
    "build/eco/src/rtl/lane/jtx_phase_fifo.sv",
    "build/eco/src/rtl/lane/jtx_scrambler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "dclk",
      "period_ns": 1.7902,
      "target_ns": 1.7902
    },
    {
      "port": "txclk",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "tclk",
      "period_ns": 0.8951,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "drst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "txrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "deodar_jtx_tb",
    "files": [
      "build/eco/src/rtl/common/jtx_clock_gate.sv",
      "build/eco/src/rtl/common/jtx_clock_mux.sv",
      "build/eco/src/rtl/common/jtx_sram_256x64.sv",
      "build/eco/src/rtl/common/jtx_sync.sv",
      "build/eco/src/rtl/top/deodar_jtx.sv",
      "build/eco/src/rtl/top/jtx_align.sv",
      "build/eco/src/rtl/top/jtx_apb.sv",
      "build/eco/src/rtl/top/jtx_clock_reset.sv",
      "build/eco/src/rtl/top/jtx_crossbar.sv",
      "build/eco/src/rtl/top/jtx_lane_bus.sv",
      "build/eco/src/rtl/top/jtx_playback.sv",
      "build/eco/src/rtl/top/jtx_sample_memory.sv",
      "build/eco/src/tb/fakeram_256x64_model.sv",
      "build/eco/src/tb/deodar_jtx_tb_pkg.sv",
      "build/eco/src/tb/deodar_jtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=sync_modes",
      "+test=injectors",
      "+test=crossbar",
      "+test=reset_link",
      "+test=reset_apb",
      "+test=reset_tx",
      "+test=memory",
      "+test=align_trigger",
      "+test=test_clock",
      "+test=invert",
      "+test=invert_sustained"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/jtx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/jtx_lane/config.mk",
    "sdc": [
      "constraints/jtx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
