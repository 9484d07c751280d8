{
  "top": "jtx_lane",
  "files": [
    "rtl/common/jtx_clock_gate.sv",
    "rtl/common/jtx_clock_mux.sv",
    "rtl/common/jtx_sync.sv",
    "rtl/lane/jtx_block_builder.sv",
    "rtl/lane/jtx_gearbox.sv",
    "rtl/lane/jtx_injector.sv",
    "rtl/lane/jtx_lane.sv",
    "rtl/lane/jtx_lane_crossing.sv",
    "rtl/lane/jtx_lane_input.sv",
    "rtl/lane/jtx_lane_regs.sv",
    "rtl/lane/jtx_parity_step.sv",
    "rtl/lane/jtx_phase_fifo.sv",
    "rtl/lane/jtx_scrambler.sv"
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
      "rtl/common/jtx_clock_gate.sv",
      "rtl/common/jtx_clock_mux.sv",
      "rtl/common/jtx_sram_256x64.sv",
      "rtl/common/jtx_sync.sv",
      "rtl/top/deodar_jtx.sv",
      "rtl/top/jtx_align.sv",
      "rtl/top/jtx_apb.sv",
      "rtl/top/jtx_clock_reset.sv",
      "rtl/top/jtx_crossbar.sv",
      "rtl/top/jtx_lane_bus.sv",
      "rtl/top/jtx_playback.sv",
      "rtl/top/jtx_sample_memory.sv",
      "tb/fakeram_256x64_model.sv",
      "tb/deodar_jtx_tb_pkg.sv",
      "tb/deodar_jtx_tb.sv"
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
  "model": "model/jtx_model.py",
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
