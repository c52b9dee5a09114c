{
  "top": "ptx_top",
  "files": [
    "rtl/ptx_sync.sv",
    "rtl/ptx_reset_sync.sv",
    "rtl/ptx_clock_gate.sv",
    "rtl/ptx_sram_1p.sv",
    "rtl/ptx_sram_2p.sv",
    "rtl/ptx_sine_rom.sv",
    "rtl/ptx_sample_rx.sv",
    "rtl/ptx_fifo.sv",
    "rtl/ptx_mixer.sv",
    "rtl/ptx_accum.sv",
    "rtl/ptx_lane.sv",
    "rtl/ptx_xbar.sv",
    "rtl/ptx_bank.sv",
    "rtl/ptx_coef.sv",
    "rtl/ptx_cordic.sv",
    "rtl/ptx_normalizer.sv",
    "rtl/ptx_sequencer.sv",
    "rtl/ptx_engine.sv",
    "rtl/ptx_spi.sv",
    "rtl/ptx_regs.sv",
    "rtl/ptx_motion_tx.sv",
    "rtl/ptx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "sa_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "sb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ptx_tb",
    "files": [
      "tb/ptx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=minwindow",
      "+test=offset320",
      "+test=offset600",
      "+test=ppm200",
      "+test=reset_a",
      "+test=reset_b",
      "+test=fullscale",
      "+test=overrun",
      "+test=spi",
      "+test=resets",
      "+test=workload",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ptx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/ptx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
