{
  "top": "deodar_jtx",
  "files": [
    "rtl/common/jtx_clock_gate.sv",
    "rtl/common/jtx_clock_mux.sv",
    "rtl/common/jtx_sram_256x64.sv",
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
    "rtl/lane/jtx_scrambler.sv",
    "rtl/top/deodar_jtx.sv",
    "rtl/top/jtx_align.sv",
    "rtl/top/jtx_apb.sv",
    "rtl/top/jtx_clock_reset.sv",
    "rtl/top/jtx_crossbar.sv",
    "rtl/top/jtx_lane_bus.sv",
    "rtl/top/jtx_playback.sv",
    "rtl/top/jtx_sample_memory.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "txclk0",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk1",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk2",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk3",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk4",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk5",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk6",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "txclk7",
      "period_ns": 0.8951,
      "target_ns": 0.8951
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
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
      "tb/deodar_jtx_tb_pkg.sv",
      "tb/deodar_jtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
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
  "macros": [
    "fakeram_256x64",
    "jtx_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/deodar_jtx/config.mk",
    "sdc": [
      "constraints/deodar_jtx_func.sdc"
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
